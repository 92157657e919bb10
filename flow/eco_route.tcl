source flow/platform.tcl

# The patched design with every untouched net made special, so that the router lays only the
# changed nets and takes the rest as fixed metal.
read_views 1
read_def $build_dir/eco_held.def
source $::platform/setRC.tcl
set_routing_layers -signal $eco_signal_layers
router_settings

# ROUTING
global_route -verbose
lassign [split $eco_signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set file [open $build_dir/reports/eco_route.txt w]
puts $file "router violations $violations"
close $file
write_def $build_dir/eco_routed_scratch.def
if {$violations > 0} {
    error "the changed nets route with $violations violations"
}
