# The SRAMs have one Liberty view each, and the partition its model for the slow corner.
foreach master [list $histogram_master $boundary_master $template_master] {
  read_liberty $lib_dir/$master.lib
}
read_liberty $views_dir/${partition_master}_ss.lib
