source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach master [list $histogram_master $boundary_master $template_master] {
  read_lef $platform/lef/$master.lef
}
read_lef $layout_views_dir/$partition_master.lef
set layout $layout_dir/final.def
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
}
read_def $layout
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# area outside the partitions
# Cells, taps and SRAMs count, fill does not. The routed top must lie within five points under the
# target and not above it, as the partition is held.
set used 0.0
set partition_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $partition_master} {
    set partition_area [expr {$partition_area + $area}]
    incr partitions
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + $area}]
  }
}
set core [$block getCoreArea]
set outside [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $partition_area}]
set share [expr {$used / $outside}]
puts [format "utilization: %.1f um2 of cells, taps and SRAMs in %.1f um2 outside %d partitions, %.1f%% against %.0f%%" \
  $used $outside $partitions [expr {100 * $share}] [expr {100 * $utilization}]]
if {$partitions != 4 || $share > $utilization + 0.005 || $share < $utilization - 0.05} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: pass"
