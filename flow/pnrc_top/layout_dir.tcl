# the folder of the top layout that a check reads: the release 1.1 top, or the ECO's
set layout_dir $build
if {[info exists ::env(LAYOUT_DIR)] && $::env(LAYOUT_DIR) ne ""} {
  set layout_dir $::env(LAYOUT_DIR)
}
