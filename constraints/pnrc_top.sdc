source flow/grade.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
# ctl_clk is created with core_clk's origin, so the two are timed together with rising edges aligned
if {$mode eq "scan"} {
  set core_period 5000.0
  set ctl_period 5000.0
  set lane_period 5000.0
} else {
  set core_period $core_period_func
  set ctl_period $ctl_period_func
  set lane_period $lane_period_func
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
foreach lane {0 1 2 3} {
  create_clock -name fclk$lane -period $lane_period [get_ports fclk$lane]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only, so their own delays get twice the derate
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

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
set ctl_outside [at_mean_arrival ctl_clk]

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*]
  s_axi_rvalid}]

if {$mode eq "scan"} {

  # scan shift ports
  set core_inputs [get_ports {pump_marker scan_en test_mode scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
  set core_outputs [get_ports {herald_word[*] scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
  set_input_delay {*}$core_outside -max 2000 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max 2000 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  set_input_delay {*}$ctl_outside -max 2000 [concat $axi_inputs [get_ports {scan_in[9]}]]
  set_input_delay {*}$ctl_outside -min 0 [concat $axi_inputs [get_ports {scan_in[9]}]]
  set_output_delay {*}$ctl_outside -max 2000 [concat $axi_outputs [get_ports {scan_out[9]}]]
  set_output_delay {*}$ctl_outside -min 0 [concat $axi_outputs [get_ports {scan_out[9]}]]
  foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival fclk$lane]
    set chain [expr {2 * $lane + 1}]
    set lane_inputs [get_ports "adc${lane}_data\[*\] adc${lane}_frame scan_in\[$chain\]"]
    set_input_delay {*}$lane_outside -max 2000 $lane_inputs
    set_input_delay {*}$lane_outside -min 0 $lane_inputs
    set_output_delay {*}$lane_outside -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[$chain\]"]
  }

} else {

  # core_clk: pump marker in, herald out
  set_input_delay {*}$core_outside -max 400 [get_ports pump_marker]
  set_input_delay {*}$core_outside -min 0 [get_ports pump_marker]
  set_output_delay {*}$core_outside -max 360 [get_ports {herald_word[*]}]
  set_output_delay {*}$core_outside -min 0 [get_ports {herald_word[*]}]

  # ctl_clk: AXI4-Lite slave
  set_input_delay {*}$ctl_outside -max 890 $axi_inputs
  set_input_delay {*}$ctl_outside -min 0 $axi_inputs
  set_output_delay {*}$ctl_outside -max 890 $axi_outputs
  set_output_delay {*}$ctl_outside -min 0 $axi_outputs

  # adc lanes against their fclk pins, both edges
  # data valid from 300 ps before to 300 ps after each edge
  foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "adc${lane}_data\[*\] adc${lane}_frame"]
    set_input_delay -clock fclk$lane -max $lane_input_max $lane_inputs
    set_input_delay -clock fclk$lane -min $lane_input_min $lane_inputs
    set_input_delay -clock fclk$lane -clock_fall -max $lane_input_max -add_delay $lane_inputs
    set_input_delay -clock fclk$lane -clock_fall -min $lane_input_min -add_delay $lane_inputs
  }

  # test ports at half the period of their chain's clock
  set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
  set core_test_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
  set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_test_inputs
  set_input_delay {*}$core_outside -min 0 $core_test_inputs
  set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_test_outputs
  set_output_delay {*}$core_outside -min 0 $core_test_outputs
  set_input_delay {*}$ctl_outside -max [expr {$ctl_period / 2}] [get_ports {scan_in[9]}]
  set_input_delay {*}$ctl_outside -min 0 [get_ports {scan_in[9]}]
  set_output_delay {*}$ctl_outside -max [expr {$ctl_period / 2}] [get_ports {scan_out[9]}]
  set_output_delay {*}$ctl_outside -min 0 [get_ports {scan_out[9]}]
  foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival fclk$lane]
    set chain [expr {2 * $lane + 1}]
    # each lane's chain starts on falling-edge registers, so its input counts from the falling edge
    set_input_delay {*}$lane_outside -clock_fall -max [expr {$lane_period / 2}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$lane_outside -clock_fall -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$lane_outside -max [expr {$lane_period / 2}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# asynchronous resets
# the reset pins carry no time of their own: a zero delay only makes their paths exist for the
# bounds below, which then hold the whole pin-to-synchronizer delay
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ctl_outside 0 [get_ports ctl_rst_n]

set core_reset_sync [get_cells u_reset.u_core_sync.stage1*]
# core_rst_n is asynchronous at the pin and enters only the two-stage synchronizer of the core
# domain, so it is bounded to one core period and has no hold relation
set_max_delay $core_period_func -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
# no hold relation for an asynchronous pin
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

set ctl_reset_sync [get_cells u_reset.u_ctl_sync.stage1*]
# ctl_rst_n is asynchronous at the pin and enters only the two-stage synchronizer of the ctl
# domain, so it is bounded to one core period and has no hold relation
set_max_delay $core_period_func -ignore_clock_latency -from [get_ports ctl_rst_n] -to $ctl_reset_sync
# no hold relation for an asynchronous pin
set_false_path -hold -from [get_ports ctl_rst_n] -to $ctl_reset_sync
