set timing_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_top/settings.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)

# spares placed with the design stand on the clock stage's layout
if {$spares_designed_in} {
  read_db $build/spared.odb
} else {
  read_db $build/clock.odb
}
set ::clock_tree_built 1
source flow/pnrc_top/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# lane stages
# A grade that asks for it holds every lane pin's port buffer and delay cell where the clock stage
# balanced it, so that legalizing the repair's buffers in the crowded rows under the partitions
# moves none of them away from its bit.
if {$hold_lane_stages} {
  set held 0
  foreach inst [$block getInsts] {
    if {[string match lane_stage* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "route: $held lane stage cells held in place"
}

# global route
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -verbose -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source flow/pnrc_top/scan_repeaters.tcl

# repair on the global routes
# Design repair is left out here. On the global routes it buffers some 5,000 nets that cross the
# partitions against their unseen neighbours, which no limit asks for, and the routes then overflow.
global_route -start_incremental
set_dont_use $repair_dont_use
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use $repair_dont_use
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin
source flow/pnrc_top/read_constraints.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# detailed route
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/route_drc.rpt
check_wiring
check_antennas

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
source flow/check_supplies.tcl

write_db $build/routed.odb
write_def $build/routed.def
