source flow/platform.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $build_dir/final.def

# Only the signal wiring is drawn. The supply straps and rails and the fill cells would
# cover it at this scale.
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $build_dir/routed.png
