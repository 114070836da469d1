source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_top/settings.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)

read_db $build/floorplan.odb
source flow/pnrc_top/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use $repair_dont_use

# lane rows
# The global placer keeps no cell out of a region, so the reserved lane rows are blocked while it
# runs.
set lane_blockages {}
foreach region [$block getRegions] {
  if {[string match lanes_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend lane_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set options {}
if {$reserve_lane_rows} {
  lappend options -overflow $lane_rows_overflow
}
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize {*}$options
foreach blockage $lane_blockages {
  odb::dbBlockage_destroy $blockage
}

source flow/scan_stitch.tcl

write_db $build/global.odb
write_def $build/global.def
