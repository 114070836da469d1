source flow/grade.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "scan"} {
  set core_period 5000.0
  set lane_period 5000.0
} else {
  set core_period $core_period_func
  set lane_period $lane_period_func
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fclk -period $lane_period [get_ports fclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# held by case analysis in each mode, but left free where the flow sets TEST_PINS_FREE, so that the
# shift paths get hold repair in the same session as the functional ones
if {![info exists ::env(TEST_PINS_FREE)]} {
  set test_value [expr {$mode eq "scan" ? 1 : 0}]
  # shift in scan mode, functional paths otherwise
  set_case_analysis $test_value [get_ports scan_en]
  # clock gates forced open in scan mode only
  set_case_analysis $test_value [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set lane_outside [at_mean_arrival fclk]

set core_inputs [get_ports {core_rst_n cfg_*}]
set core_outputs [get_ports {res_* sts_*}]
set lane_inputs [get_ports {adc_data[*] adc_frame}]

if {$mode eq "scan"} {

  # scan shift ports
  set_input_delay {*}$core_outside -max 2000 [get_ports {core_rst_n cfg_* scan_en test_mode scan_in[0]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n cfg_* scan_en test_mode scan_in[0]}]
  set_output_delay {*}$core_outside -max 2000 [get_ports {res_* sts_* scan_out[0]}]
  set_output_delay {*}$core_outside -min 0 [get_ports {res_* sts_* scan_out[0]}]
  set_input_delay {*}$lane_outside -max 2000 [get_ports {adc_data[*] adc_frame scan_in[1]}]
  set_input_delay {*}$lane_outside -min 0 [get_ports {adc_data[*] adc_frame scan_in[1]}]
  set_output_delay {*}$lane_outside -max 2000 [get_ports {scan_out[1]}]
  set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[1]}]

} else {

  # core_clk configuration inputs and result outputs
  # each of these ports is registered next to its pin, so the top's register and its transport along
  # the strip get the grade's port budget and the partition keeps the rest of the period
  set_input_delay {*}$core_outside -max $partition_port_budget $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max $partition_port_budget $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs

  # adc lane against the fclk pin, both edges
  # the top runs fclk and the lane straight up from its own pins, so the partition's pins see the
  # same window: data valid from 300 ps before to 300 ps after each edge
  set_input_delay -clock fclk -max $lane_input_max $lane_inputs
  set_input_delay -clock fclk -min $lane_input_min $lane_inputs
  set_input_delay -clock fclk -clock_fall -max $lane_input_max -add_delay $lane_inputs
  set_input_delay -clock fclk -clock_fall -min $lane_input_min -add_delay $lane_inputs

  # test ports at half the period of their chain's clock
  set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_en test_mode scan_in[0]}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[0]}]
  set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_out[0]}]
  set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
  # the fclk chain starts on falling-edge registers, so its input counts from the falling edge
  set_input_delay {*}$lane_outside -clock_fall -max [expr {$lane_period / 2}] [get_ports {scan_in[1]}]
  set_input_delay {*}$lane_outside -clock_fall -min 0 [get_ports {scan_in[1]}]
  set_output_delay {*}$lane_outside -max [expr {$lane_period / 2}] [get_ports {scan_out[1]}]
  set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[1]}]
}

# fclk to core_clk
set pointer_sync [get_cells {u_buffer.u_write_pointer_sync.stage1* u_buffer.u_overflow_sync.stage1* \
  u_buffer.u_write_reset_sync.stage1*}]
# the write pointer is Gray coded, and the overflow flag and the write side's reset are levels, each
# into a two-stage synchronizer. one core period keeps the pointer bits within one sample of each other
set_max_delay $core_period_func -ignore_clock_latency -from [get_clocks fclk] -to $pointer_sync
# no hold relation between the lane clock and core_clk
set_false_path -hold -from [get_clocks fclk] -to $pointer_sync

set buffer_words [get_cells u_buffer.g_entry*.word*]
# a buffer word is written at least two core cycles before the synchronized write pointer shows it
# to the read side, so one core period bounds its path into every core register that reads it
set_max_delay $core_period_func -ignore_clock_latency -from $buffer_words -to [get_clocks core_clk]
# no hold relation: the word is held until the read pointer has passed it
set_false_path -hold -from $buffer_words -to [get_clocks core_clk]

# core_clk to fclk
set lane_sync [get_cells {u_buffer.u_fclk_reset.stage1* u_buffer.u_read_pointer_sync.stage1*}]
# the lane reset is a level and the read pointer is Gray coded, each into a two-stage synchronizer
# on fclk. one core period is half an fclk period
set_max_delay $core_period_func -ignore_clock_latency -from [get_clocks core_clk] -to $lane_sync
# no hold relation between core_clk and the lane clock
set_false_path -hold -from [get_clocks core_clk] -to $lane_sync
