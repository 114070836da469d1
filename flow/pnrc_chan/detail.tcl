source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_chan/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/global.odb
source flow/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# port buffers
# every port that switches meets a buffer first, so that the top sees one known load and driver
buffer_ports -inputs -outputs

# repair
estimate_parasitics -placement
repair_design
if {$spend_slack} {
  set_opt_config -spend_slack 1
}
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

# area
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "placed: %d cells, %.1f um2, core %.1f um2, utilization %.1f%%" $cells $cell_area $core_area [expr {100 * $cell_area / $core_area}]]

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
