source flow/pnrc_chan/settings.tcl
source flow/libraries.tcl
source flow/queries.tcl
source flow/clock_branches.tcl
set_thread_count $::env(THREADS)

read_db $build/placed.odb
source flow/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock trees
# the trees are routed on the upper layers, so their wires are estimated on M5 and not with the
# platform's mean of all layers, which is over twice as resistive
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_buffer_cell
report_clock_skew

# gated branches
# The tree builder hangs a clock gate on a leaf net like a register, so the registers behind it are
# clocked a gate and a tree later than the free registers of their clock: gated fit results lose
# setup into the free result registers, and free history loses hold into the gated window. Each
# gate moves up the tree, one buffer at a time, until its registers are no later than the free
# registers of its clock, and is then lengthened to them by buffers ahead of its clock pin.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc gate_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set gated {}
set free {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {![is_scan_register $inst] || [is_falling $inst]} {
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set gate [gate_of [[$inst findITerm CLK] getNet]]
  if {$gate eq ""} {
    dict lappend free $clock $pin
  } else {
    dict lappend gated [$gate getName] $pin
  }
}

set moved 0
dict for {gate_name pins} $gated {
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
  set target [mean_arrival [dict get $free $clock] $clock]
  for {set level 0} {$level < 8} {incr level} {
    if {[mean_arrival $pins $clock] - $target < $gate_step / 2} {
      break
    }
    set driver [driver_of [$clock_pin getNet]]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    estimate_parasitics -placement
    incr moved
  }
  set name [regsub -all {[^A-Za-z0-9_]+} $gate_name _]
  lengthen gate_$name [get_pins $gate_name/CLK] [location_of $gate] $target $pins $clock $gate_step
}
puts "clock: [dict size $gated] gated branches balanced, gates moved up $moved levels in all"
detailed_placement

# lane delays
# in scan shift the lane pins count from the mean fclk arrival with no hold margin, while the capture
# rows are clocked some 20 ps after that mean, so their D pins miss hold. each lane pin therefore
# drives its two capture registers through the same delay cell, placed in its own slot above the
# keep-out and kept from repair, so that the 33 paths stay matched. the port buffers in front of them
# are taken off first, since repair kept them in some layouts and not in others
set delay_row_y [expr {$core_margin + ($capture_rows + $keep_out_rows) * 0.27}]
set port_buffers {}
foreach port [get_ports {adc_data[*] adc_frame}] {
  foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
puts "clock: [llength $port_buffers] port buffers taken off the lane pins"
set delays 0
foreach port [get_ports {adc_data[*] adc_frame}] {
  set box [lindex [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set delay [insert_buffer -net [get_name $port] -buffer_cell $lane_delay_cell -location [list $x $delay_row_y] \
    -buffer_name lane_delay -net_name lane_delayed]
  set_dont_touch $delay
  set_dont_touch [get_nets -of_objects [get_pins [get_name $delay]/Y]]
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

write_db $build/clock.odb
write_def $build/clock.def
