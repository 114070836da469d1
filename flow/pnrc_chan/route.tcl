source flow/pnrc_chan/settings.tcl
source flow/libraries.tcl
source flow/queries.tcl
set_thread_count $::env(THREADS)

read_db build/$top/clock.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file build/$top/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc build/$top/route_drc.rpt
check_wiring

# antennas
# the kit's technology LEF has no antenna rules, so this check finds nothing by construction
check_antennas

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
source flow/check_supplies.tcl

write_db build/$top/routed.odb
write_def build/$top/routed.def
