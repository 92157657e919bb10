source flow/platform.tcl

# The spliced DEF becomes the final database, from which the hand-off views are written.
read_views 1
read_def $build_dir/final.def
write_db $build_dir/final.odb
