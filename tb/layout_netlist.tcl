source flow/platform.tcl
read_views 1
read_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
