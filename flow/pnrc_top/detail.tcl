source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_top/settings.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)

read_db build/$top/global.odb
source flow/pnrc_top/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use $repair_dont_use
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# repair
estimate_parasitics -placement
repair_design
# Repair may spend more area for each step of slack than by default, since the top's rows are
# mostly empty.
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup

# legal placement
detailed_placement
check_placement -verbose

# supplies and constraints
global_connect
source flow/check_supplies.tcl
check_power_grid -net VDD
check_power_grid -net VSS
source flow/check_endpoints.tcl

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# area outside the partitions
# Taps count as cells here, as they fill rows that the top's logic cannot use.
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $partition_master} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
}
set core [$block getCoreArea]
set outside [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $partition_area}]
puts [format "placed: %d cells, %.1f um2 of cells and taps, %.1f um2 of SRAMs, %.1f um2 outside the partitions, utilization %.1f%%" \
  $cells $cell_area $sram_area $outside [expr {100 * ($cell_area + $sram_area) / $outside}]]

# drop estimate
# The SRAMs draw the powers of the specification, and the bumps lie on the planned 50 um grid of
# each rail. The partitions' models carry no power, so their current is missing here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  }
}
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size -bump_interval 2
analyze_power_grid -net VDD -source_type BUMPS
analyze_power_grid -net VSS -source_type BUMPS

write_db build/$top/placed.odb
write_def build/$top/placed.def
write_verilog build/$top/placed.v
