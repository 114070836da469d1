source flow/pnrc_chan/settings.tcl
source flow/libraries.tcl
source flow/queries.tcl
set_thread_count $::env(THREADS)

read_db build/$top/placed.odb
source flow/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock trees
# the trees are routed on the upper layers, so their wires are estimated on M5 and not with the
# platform's mean of all layers, which is over twice as resistive
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0]
report_clock_skew

# lane delays
# in scan shift the lane pins count from the mean fclk arrival with no hold margin, while the capture
# rows are clocked some 20 ps after that mean, so their D pins miss hold. each lane pin therefore
# drives its two capture registers through the same delay cell, placed in its own slot above the
# keep-out and kept from repair, so that the 33 paths stay matched
set delay_row_y [expr {$core_margin + ($capture_rows + $keep_out_rows) * 0.27}]
set delays 0
foreach port [get_ports {adc_data[*] adc_frame}] {
  set box [lindex [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set delay [insert_buffer -net [get_name $port] -buffer_cell $lane_delay_cell -location [list $x $delay_row_y] \
    -buffer_name lane_delay -net_name lane_delayed]
  set_dont_touch $delay
  incr delays
}
puts "clock: $delays lane delay cells"

# constraints behind the tree
# the port budgets count from the mean clock arrival at the registers, which the constraints read
# once the tree is built
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/read_constraints.tcl

# repair at the slow and fast corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# supplies and constraints
global_connect
source flow/check_supplies.tcl
source flow/check_endpoints.tcl

# clock tree timing
estimate_parasitics -placement
foreach scene [dict keys $timing_corners] {
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene
  report_checks -scenes $scene -path_delay max -digits 1
  report_checks -scenes $scene -path_delay min -digits 1
}
report_tns
report_worst_slack -max
report_worst_slack -min

write_db build/$top/clock.odb
write_def build/$top/clock.def
