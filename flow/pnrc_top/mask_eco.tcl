set timing_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_top/settings.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)

# the release 1.1 top after its repair stage and fill
set start build/$top/final.odb
set out build/pnrc_top_mask
read_db $start
set ::clock_tree_built 1
source flow/pnrc_top/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# queries
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "mask: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "mask: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "mask: net [$net getName] has no cell driver"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc expect {inst pattern what} {
  if {![regexp $pattern [master_of $inst]]} {
    error "mask: [$inst getName] ([master_of $inst]) is not the $what"
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "mask: [$inst getName] drives nothing"
}

# a net's driver, past any buffers that repair put in
proc source_net {net} {
  while {[regexp {^(BUF|HB)} [master_of [driver $net]]]} {
    set net [pin_net [driver $net] A]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# the nets that carry a register's value, with their polarity, through buffers and inverters
proc copies {net polarity} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [master_of $inst]]} {
      lappend found {*}[copies [output_net $inst] $polarity]
    } elseif {[regexp {^INV} [master_of $inst]]} {
      lappend found {*}[copies [output_net $inst] [expr {1 - $polarity}]]
    }
  }
  return $found
}

# of the nets given, the one with a pin nearest to a place
proc nearest_net {nets place} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set d [distance [center [$iterm getInst]] $place]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

# each net as its pins and their places, to find the nets that an edit touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# new cells
set added {}

proc add_cell {master name place} {
  global added
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "mask: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# routed timing of the start
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene build/$top/final.spef
}
report_worst_slack -max
report_worst_slack -min

remove_fillers
set before [net_pins]
global_route -start_incremental

# CTRL registers
# The mask registers load under the same condition as CHAN_EN, so the hold gate in front of
# channel_enable[0] gives the load net and its complement, and the AND in front of its A2 input
# gives the synchronized core reset, which is the input that all four channel enables share.
set enables [lmap k {0 1 2 3} { instance "u_core_registers.channel_enable\[$k\]\$_DFFE_PP_" }]
set hold_gate [driver [pin_net [lindex $enables 0] D]]
expect $hold_gate {^AO32x} "hold gate of channel_enable\[0\]"
set load [pin_net $hold_gate A1]
set load_n [pin_net $hold_gate B2]
if {[pin_net [driver $load_n] A] ne $load} {
  error "mask: [$load_n getName] is not the complement of [$load getName]"
}
set reset_inputs {}
foreach enable $enables {
  set gate ""
  foreach pin {A1 A2 A3} {
    set net [pin_net [driver [pin_net $enable D]] $pin]
    if {$net ne $load && [regexp {^AND2x} [master_of [driver $net]]]} {
      set gate [driver $net]
    }
  }
  if {$gate eq ""} {
    error "mask: no reset AND in front of [$enable getName]"
  }
  lappend reset_inputs [list [pin_net $gate A] [pin_net $gate B]]
}
set reset_n ""
foreach net [lindex $reset_inputs 0] {
  if {[llength [lsearch -all -exact [join $reset_inputs] $net]] == 4} {
    set reset_n $net
  }
}
if {$reset_n eq ""} {
  error "mask: the channel enables share no reset input"
}

# the ungated leaf of the CTRL registers
set clock [pin_net [lindex $enables 0] CLK]
set leaf [driver $clock]
if {[regexp {^ICG} [master_of $leaf]]} {
  error "mask: the CTRL registers' clock [$clock getName] comes from a clock gate"
}
set scan_enable [pin_net [lindex $enables 0] SE]
set ctrl_place [centroid $enables]
puts "mask: CTRL load [$load getName], reset [$reset_n getName], clock [$clock getName] from [$leaf getName] ([master_of $leaf])"

# write data
# request_data[8 + k] in true polarity, from the copy nearest the CTRL registers
set write_data {}
foreach k {0 1 2 3} {
  set bit [expr {8 + $k}]
  set register [instance "u_axi.request_data\[$bit\]\$_DFFE_PP_"]
  set true_nets {}
  foreach copy [copies [pin_net $register QN] 0] {
    lassign $copy net polarity
    if {$polarity == 1} {
      lappend true_nets $net
    }
  }
  if {$true_nets eq {}} {
    set inverter [add_cell INVx1_ASAP7_75t_R mask_data_$k [center $register]]
    connect $inverter A [pin_net $register QN]
    set net [add_net herald_mask_data_$k]
    connect $inverter Y $net
    lappend write_data $net
  } else {
    lappend write_data [nearest_net $true_nets $ctrl_place]
  }
  puts "mask: request_data\[$bit\] taken from [[lindex $write_data end] getName]"
}

# decision
# Bits 3k + 3 to 3k + 5 of the herald word load channel k's closing class code through an AND with
# the word's load. The gate whose output is clear exactly when that code is 2 (n = 1) is an OR of
# code bits 0 and 2 and the complement of bit 1, and it feeds only hit and chosen.
set not_one {}
foreach k {0 1 2 3} {
  set code {}
  foreach bit [list [expr {3 * $k + 3}] [expr {3 * $k + 4}] [expr {3 * $k + 5}]] {
    set gate [driver [pin_net [instance "u_bin_tracker.herald_word\[$bit\]\$_DFF_P_"] D]]
    expect $gate {^AND2x} "load AND of herald_word\[$bit\]"
    set inputs [list [pin_net $gate A] [pin_net $gate B]]
    lappend code $inputs
  }
  set shared {}
  foreach net [lindex $code 0] {
    if {[lsearch -exact [lindex $code 1] $net] >= 0 && [lsearch -exact [lindex $code 2] $net] >= 0} {
      set shared $net
    }
  }
  set bits [lmap inputs $code { lindex [lsearch -all -inline -not -exact $inputs $shared] 0 }]
  lassign $bits bit0 bit1 bit2
  set found ""
  foreach iterm [$bit0 getITerms] {
    set gate [$iterm getInst]
    if {![regexp {^OR3x} [master_of $gate]]} {
      continue
    }
    set ins [lmap pin {A B C} { pin_net $gate $pin }]
    if {[lsearch -exact $ins $bit2] < 0} {
      continue
    }
    foreach net $ins {
      if {$net ne $bit0 && $net ne $bit2 && [regexp {^INV} [master_of [driver $net]]] && [pin_net [driver $net] A] eq $bit1} {
        set found $gate
      }
    }
  }
  if {$found eq ""} {
    error "mask: no n = 1 gate for channel $k"
  }
  lappend not_one [output_net $found]
  puts "mask: channel $k n = 1 is clear on [[output_net $found] getName] from [$found getName]"
}

# read-back
# A CTRL read is a core request that is not a write, with the CTRL index decoded. The request and
# the write flag are the inputs of the AND whose buffered output enters the load gate at A1, and
# the CTRL decode enters it at A3.
set load_gate [driver $load]
expect $load_gate {^AO32x} "CTRL load gate"
set request_write [driver [source_net [pin_net $load_gate A1]]]
expect $request_write {^AND2x} "AND of request and write"
set request [pin_net $request_write A]
set write [pin_net $request_write B]
set ctrl_index [source_net [pin_net $load_gate A3]]
set responses [lmap k {0 1 2 3} { instance "u_core_registers.response_data\[[expr {8 + $k}]\]\$_DFFE_PP_" }]
set read_place [centroid $responses]
set write_n ""
foreach copy [copies $write 1] {
  lassign $copy net polarity
  if {$polarity == 0} {
    lappend write_n $net
  }
}
if {$write_n eq ""} {
  set inverter [add_cell INVx1_ASAP7_75t_R mask_read_write_n $read_place]
  connect $inverter A $write
  set write_n [add_net herald_mask_write_n]
  connect $inverter Y $write_n
} else {
  set write_n [nearest_net $write_n $read_place]
}
puts "mask: read select from request [$request getName], write complement [$write_n getName], CTRL index [$ctrl_index getName]"

# scan chain 8, from its output port back to its input port
proc chain {out_port in_port} {
  set links {}
  set net [[[ord::get_db_block] findBTerm $out_port] getNet]
  while {1} {
    if {[$net getBTerms] ne {} && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] $in_port] >= 0} {
      break
    }
    set inst [driver $net]
    if {[is_scan_register $inst]} {
      set scan_in [pin_net $inst SI]
      lappend links [list $inst $scan_in]
      set net $scan_in
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [pin_net $inst A]
    } else {
      set net [pin_net $inst D]
    }
  }
  return $links
}

set links [chain {scan_out[8]} {scan_in[8]}]
set best ""
foreach link $links {
  lassign $link register scan_in
  set d [distance [center $register] $ctrl_place]
  if {$best eq "" || $d < $best_distance} {
    set best $link
    set best_distance $d
  }
}
lassign $best link_register link_net
puts "mask: chain 8 has [llength $links] registers, joined at [$link_register getName]/SI"

# edits
# the select of a CTRL read, beside the response registers
set select [add_cell AND3x1_ASAP7_75t_R mask_read_select $read_place]
connect $select A $request
connect $select B $write_n
connect $select C $ctrl_index
set read_select [add_net herald_mask_read_select]
connect $select Y $read_select

set scan_net $link_net
foreach k {0 1 2 3} {
  # named as synthesis names the register, with the brackets escaped as in the start database
  set register [add_cell SDFHx1_ASAP7_75t_L "u_core_registers.herald_mask\\\[$k\\\]\$_DFFE_PP_" $ctrl_place]
  set hold [add_cell AO32x1_ASAP7_75t_R mask_hold_$k $ctrl_place]
  set drive [add_cell INVx3_ASAP7_75t_R mask_drive_$k $ctrl_place]
  set stored_n [add_net herald_mask_n_$k]
  set next [add_net herald_mask_next_$k]
  set mask [add_net herald_mask_$k]

  # hold or load, cleared by core reset
  connect $hold A1 $load
  connect $hold A2 [lindex $write_data $k]
  connect $hold A3 $reset_n
  connect $hold B1 $mask
  connect $hold B2 $load_n
  connect $hold Y $next
  connect $register D $next
  connect $register CLK $clock
  connect $register SE $scan_enable
  connect $register SI $scan_net
  connect $register QN $stored_n
  connect $drive A $stored_n
  connect $drive Y $mask
  set scan_net $stored_n

  # a masked channel reads as not n = 1 for hit and chosen only
  set old [lindex $not_one $k]
  set clear [add_cell OR2x2_ASAP7_75t_R mask_decision_$k [center [driver $old]]]
  set masked [add_net herald_mask_not_one_$k]
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $masked
    }
  }
  connect $clear A $old
  connect $clear B $mask
  connect $clear Y $masked

  # read-back into bit 8 + k of the response
  set response [lindex $responses $k]
  set data [pin_net $response D]
  set merge [add_cell AO21x1_ASAP7_75t_R mask_read_$k [center $response]]
  set merged [add_net herald_mask_read_$k]
  [$response findITerm D] disconnect
  connect $merge A1 $read_select
  connect $merge A2 $mask
  connect $merge B $data
  connect $merge Y $merged
  connect $response D $merged
}
[$link_register findITerm SI] disconnect
connect $link_register SI $scan_net
foreach register [lsearch -all -inline -regexp [lmap inst $added { $inst getName }] {herald_mask}] {
  set register_clock [pin_net [instance $register] CLK]
  set clock_driver [driver $register_clock]
  puts "mask: $register clocked on [$register_clock getName] by [$clock_driver getName] ([master_of $clock_driver]), the leaf of channel_enable\[0\]"
}

# lane 0's frame port stage
# Repair buffers of the histogram engine fill the lane rows between the partition's edge and the
# histogram SRAM, so legalization spread the frame bit's stage over 13 um. Its buffers go back to one
# column in the lowest lane rows, on the free sites nearest the frame pin. The column may lie in the
# histogram engine's region, where the legalizer puts no other cell, so it is placed here directly.
set frame_stage {}
set net [[$block findBTerm adc0_frame] getNet]
while {1} {
  set next_buffer ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^BUF} [master_of [$iterm getInst]]]} {
      set next_buffer [$iterm getInst]
    }
  }
  if {$next_buffer eq ""} {
    break
  }
  lappend frame_stage $next_buffer
  set net [output_net $next_buffer]
}
set frame_pin [lindex [[$block findBTerm adc0_frame] getBPins] 0]
set pin_x [expr {([[$frame_pin getBBox] xMin] + [[$frame_pin getBBox] xMax]) / 2}]
set column_width 0
foreach buffer $frame_stage {
  set column_width [expr {max($column_width, [[$buffer getMaster] getWidth])}]
}

# the lowest rows, one a buffer, with what already stands in them
set core_bottom [[$block getCoreArea] yMin]
set row_height_dbu [expr {round($row_height * $dbu)}]
set levels {}
for {set i 0} {$i < [llength $frame_stage]} {incr i} {
  lappend levels [expr {$core_bottom + $i * $row_height_dbu}]
}
set level_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {[lsearch -exact $levels $y] >= 0} {
    set box [$row getBBox]
    dict lappend level_rows $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
}
set strip_top [expr {[lindex $levels end] + $row_height_dbu}]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= $strip_top || [lsearch -exact $frame_stage $inst] >= 0} {
    continue
  }
  foreach y $levels {
    if {[$box yMin] < $y + $row_height_dbu && [$box yMax] > $y} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc column_free {x width levels level_rows taken} {
  foreach y $levels {
    set inside 0
    foreach row [dict get $level_rows $y] {
      lassign $row x0 x1 orient site
      if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $site == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          return 0
        }
      }
    }
  }
  return 1
}

lassign [lindex [dict get $level_rows $core_bottom] 0] row_x0 row_x1 orient site_width
set home [expr {$row_x0 + (($pin_x - $row_x0) / $site_width) * $site_width}]
set column ""
for {set step 0} {$step < 1000 && $column eq ""} {incr step} {
  foreach x [list [expr {$home + $step * $site_width}] [expr {$home - $step * $site_width}]] {
    if {$column eq "" && [column_free $x $column_width $levels $level_rows $taken]} {
      set column $x
    }
  }
}
if {$column eq ""} {
  error "mask: no free column for the adc0_frame stage within 1000 sites of its pin"
}
set moved {}
foreach buffer $frame_stage y $levels {
  foreach row [dict get $level_rows $y] {
    lassign $row x0 x1 orient site
    if {$column >= $x0 && $column < $x1} {
      $buffer setOrient $orient
    }
  }
  $buffer setLocation $column $y
  lappend moved [$buffer getName]
}
puts [format "mask: adc0_frame stage of %d buffers to the column at %.3f um, pin at %.3f um: %s" \
  [llength $frame_stage] [expr {$column / double($dbu)}] [expr {$pin_x / double($dbu)}] [join $moved]]

# legalize only the new and moved cells
set free $added
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $free $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_places [lmap inst $locked { $inst getLocation }]
detailed_placement
foreach inst $locked place $start_places {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $place} {
    error "mask: start cell [$inst getName] moved"
  }
}
global_connect
foreach inst $free {
  lassign [location_of $inst] x y
  puts [format "mask: %s %s at %.3f %.3f" [$inst getName] [master_of $inst] $x $y]
}
set frame_x {}
foreach buffer $frame_stage {
  lappend frame_x [lindex [location_of $buffer] 0]
}
foreach buffer $frame_stage {
  lassign [location_of $buffer] x y
  puts [format "mask: moved %s %s at %.3f %.3f" [$buffer getName] [master_of $buffer] $x $y]
}
puts [format "mask: adc0_frame stage spans %.3f um" [expr {[tcl::mathfunc::max {*}$frame_x] - [tcl::mathfunc::min {*}$frame_x]}]]

# re-route the touched nets
set after [net_pins]
set touched 0
dict for {name ends} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $ends} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "mask: [llength $added] cells added, [llength $frame_stage] moved, $touched nets touched"
global_route -end_incremental

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/eco_drc.rpt
check_wiring
check_antennas

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
source flow/check_supplies.tcl

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
