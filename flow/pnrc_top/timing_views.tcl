# The SRAMs have one Liberty view each, and the partition a model for each corner. A script that
# sets timing_corners gets the SRAM views in every corner and the partition's model of that corner.
set partition_corners {SS ss TT tt FF ff}
if {[info exists timing_corners]} {
  dict for {name kit_corner} $timing_corners {
    foreach master [list $histogram_master $boundary_master $template_master] {
      read_liberty -corner $name $lib_dir/$master.lib
    }
    read_liberty -corner $name $views_dir/${partition_master}_[dict get $partition_corners $kit_corner].lib
  }
} else {
  foreach master [list $histogram_master $boundary_master $template_master] {
    read_liberty $lib_dir/$master.lib
  }
  read_liberty $views_dir/${partition_master}_ss.lib
}
