source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_chan/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/floorplan.odb
source flow/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

source flow/scan_stitch.tcl

write_db $build/global.odb
write_def $build/global.def
