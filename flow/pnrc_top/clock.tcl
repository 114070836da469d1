set timing_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/queries.tcl
source flow/clock_branches.tcl
source flow/pnrc_top/settings.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)

read_db $build/placed.odb
source flow/pnrc_top/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_buffer {name x y input} {
  global block db dbu clock_buffer_cell
  set inst [odb::dbInst_create $block [$db findMaster $clock_buffer_cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_x {iterm} {
  global dbu
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}

# the SRAM clock pin that a clock gate drives, if any
proc sram_behind {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

# clock gates beside their registers
# A gate stands where placement left it, between its enable logic and its registers. One histogram
# gate stood 150 um from all of its 128 registers, so its tree was the slowest branch and set the
# target to which every other branch was lengthened. Each gate moves to the median of its
# registers before the trees are built.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [sram_behind $inst] ne ""} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
}
detailed_placement

# SRAM clock gates off the tree
# Each SRAM is clocked through a gate in its wrapper. The tree builder would hang the gate on the
# register tree and clock the SRAM a gate earlier than the registers around it, so each gate is
# placed beside its SRAM's clock pin and taken off core_clk here, to get a feed of its own once the
# tree is built.
set core_net [$block findNet core_clk]
set sram_count 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    incr sram_count
  }
}
set sram_gates {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [set sram_pin [sram_behind $inst]] ne ""} {
    lappend sram_gates [list $iterm $sram_pin]
  }
}
if {[llength $sram_gates] != $sram_count} {
  error "clock: [llength $sram_gates] SRAM clock gates on core_clk for $sram_count SRAMs"
}
foreach pair $sram_gates {
  lassign $pair gate_pin sram_pin
  set box [$sram_pin getBBox]
  set x [expr {[pin_x $sram_pin] - $sram_gate_offset}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set gate [$gate_pin getInst]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  $gate_pin disconnect
}
detailed_placement
puts "clock: [llength $sram_gates] SRAM clock gates taken off core_clk, for $sram_count SRAMs"

# core_clk trunk
# The trunk halves the strip three times from a root at its middle, so that the eight taps lie at
# the middle of eighths and every tap is reached through the same buffers and length of wire. It
# runs in the rows above the partitions and SRAMs.
set partition_pins {}
set register_pins {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}

set left [expr {[$core xMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set trunk_y [expr {[$core yMax] / double($dbu) - $trunk_depth}]
set root [clock_buffer clock_root [expr {$left + $width / 2}] $trunk_y $core_net]
set level [list $root]
set parts 1
foreach name {clock_half clock_quarter clock_tap} {
  set next {}
  set parts [expr {2 * $parts}]
  for {set i 0} {$i < $parts} {incr i} {
    set x [expr {$left + $width * (2 * $i + 1) / (2 * $parts)}]
    lappend next [clock_buffer ${name}_$i $x $trunk_y [lindex $level [expr {$i / 2}]]]
  }
  if {$name eq "clock_quarter"} {
    set quarters $next
  }
  set level $next
}
set taps $level

# registers by eighth, clock gates by quarter
# A gate and the tree behind it take about as long as the tap level and its tree, so the gates hang
# one level up.
foreach iterm $register_pins {
  set x [pin_x $iterm]
  $iterm disconnect
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [lindex $quarters [expr {min(3, max(0, int(($x - $left) / ($width / 4))))}]]
  } else {
    $iterm connect [lindex $taps [expr {min($parts - 1, max(0, int(($x - $left) / ($width / $parts))))}]]
  }
}

# partitions
# Each partition pin hangs on its quarter of the trunk through a buffer of its own above the
# partition. The partitions' registers lie some 110 ps behind their pin at the slow corner, which
# the tap level and the tree below it give the top's own registers.
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set x [pin_x $iterm]
  set part [expr {min(3, max(0, int(($x - $left) / ($width / 4))))}]
  set y [expr {[[$inst getBBox] yMax] / double($dbu) + $partition_feed_height}]
  set feed [clock_buffer clock_[$inst getName] $x $y [lindex $quarters $part]]
  $iterm disconnect
  $iterm connect $feed
}
puts "clock: trunk of 15 buffers, [llength $register_pins] register and gate pins, [llength $partition_pins] partition feeds"

# gated branches
# A gate's own clock net gets a tree only when it is named, so every gate output is listed but
# the SRAM gates', which drive their SRAM's clock pin alone.
set tree_nets [lmap tap $taps { $tap getName }]
lappend tree_nets ctl_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [sram_behind $inst] eq ""} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}

# trees below the taps
# The trees are routed on the upper layers, so their wires are estimated on M5 and not with the
# platform's mean of all layers, which is over twice as resistive.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_buffer_cell -clk_nets $tree_nets \
  -max_skew $tree_skew -apply_ndr none
detailed_placement

# branch delays
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc load_pins {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]} }
}

# balance of the branches
# Each tap tree, each clock gate's tree and each partition is a branch. All are lengthened to the
# latest of them, a partition counted at its pin plus the latency of its slow model.
proc branch_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || [string match clock_tap_* [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set branch_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {![is_scan_register $inst] || ![on_clock $pin core_clk]} {
    continue
  }
  set root [branch_of [[$inst findITerm CLK] getNet]]
  if {$root ne ""} {
    dict lappend branch_pins [$root getName] $pin
  }
}
set branches {}
dict for {root pins} $branch_pins {
  set driver [$block findInst $root]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set feed [get_pins $root/CLK]
  } else {
    set feed [load_pins [[$driver findITerm Y] getNet]]
  }
  lappend branches [list [regsub -all {[^A-Za-z0-9_]+} $root _] $feed [location_of $driver] $pins 0.0]
}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/core_clk]
  lappend branches [list clock_[$inst getName] $pin [location_of [$block findInst clock_[$inst getName]]] $pin $partition_latency]
}
set target 0.0
foreach branch $branches {
  lassign $branch name feed location pins offset
  set target [expr {max($target, [mean_arrival $pins core_clk] + $offset)}]
}
foreach branch $branches {
  lassign $branch name feed location pins offset
  lengthen $name $feed $location [expr {$target - $offset}] $pins core_clk $branch_step
}
detailed_placement

# SRAM clock gates on the register tree
# Each SRAM's gate gets a feed of its own from the tap of its eighth, lengthened until the SRAM's
# clock pin, behind the gate, is clocked with the registers around it. Most of those registers lie
# behind clock gates, whose leaves the SRAM cannot share, since they stop.
foreach pair $sram_gates {
  lassign $pair gate_pin iterm
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [pin_x $iterm]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set part [expr {min($parts - 1, max(0, int(($x - $left) / ($width / $parts))))}]
  set name clock_[lindex [split [$inst getName] .] 0]
  set location [list [expr {$x - $sram_feed_offset}] $y]
  set feed [clock_buffer $name {*}$location [lindex $taps $part]]
  $gate_pin connect $feed
  # The delay buffers go where the feed was legalized. At the pin they would be legalized one by
  # one into whatever rows are free, which for the template store put two of them 78 um away.
  detailed_placement
  set location [location_of [$block findInst $name]]
  estimate_parasitics -placement
  set near {}
  foreach pin [get_pins -hierarchical */CLK] {
    set register [$block findInst [get_full_name [get_property $pin instance]]]
    if {![is_scan_register $register] || ![on_clock $pin core_clk]} {
      continue
    }
    lassign [$register getLocation] register_x register_y
    if {abs($register_x / double($dbu) - $x) + abs($register_y / double($dbu) - $y) < $sram_neighbourhood} {
      lappend near $pin
    }
  }
  set gate_clock [get_pins [[$gate_pin getInst] getName]/CLK]
  set own [get_pins [$inst getName]/clk]
  set around [expr {[llength $near] ? [mean_arrival $near core_clk] : $target}]
  # A grade may clock the histogram SRAMs later than the registers around them, since their outputs
  # have far more slack than the write data from the centre, which crosses half the strip.
  if {[[$inst getMaster] getName] eq $histogram_master} {
    set around [expr {$around + $histogram_clock_delay}]
  }
  lengthen $name $gate_clock $location $around $own core_clk $branch_step
}
puts "clock: [llength $sram_gates] SRAM clock pins fed through their gates"

# empty taps
foreach tap $taps {
  if {[llength [$tap getITerms]] == 1} {
    set driver [[lindex [$tap getITerms] 0] getInst]
    puts "clock: [$driver getName] drives nothing and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tap
  }
}
detailed_placement

# ctl_clk branches
# The tree builder balances a clock gate's pin with the registers, so the registers behind a gate
# lie a gate and a buffer later, and the AXI port registers spread over 82 ps. Each gate's tree and
# the registers of each leaf buffer are branches, all lengthened to the latest of them.
set control_groups {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {![is_scan_register $inst] || ![on_clock $pin ctl_clk]} {
    continue
  }
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  set root $leaf
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $root ne ""} {incr depth} {
    if {[string match ICG* [[$root getMaster] getName]]} {
      break
    }
    set root [driver_of [[$root findITerm A] getNet]]
  }
  if {$root ne "" && [string match ICG* [[$root getMaster] getName]]} {
    dict lappend control_groups [list [$root getName] gate] $pin
  } elseif {$leaf ne ""} {
    dict lappend control_groups [list [$leaf getName] leaf] $pin
  }
}
set control_target 0.0
dict for {key pins} $control_groups {
  set control_target [expr {max($control_target, [mean_arrival $pins ctl_clk])}]
}
set lengthened 0
dict for {key pins} $control_groups {
  lassign $key root kind
  if {$kind eq "gate"} {
    set feed [get_pins $root/CLK]
  } else {
    set feed [lmap pin $pins { string cat [get_full_name $pin] }]
    set feed [get_pins $feed]
  }
  set name [regsub -all {[^A-Za-z0-9_]+} $root _]
  lengthen control_$name $feed [location_of [$block findInst $root]] $control_target $pins ctl_clk $branch_step
  incr lengthened
}
puts [format "clock: %d ctl_clk branches lengthened to %.1f ps" $lengthened $control_target]
detailed_placement

# ctl_clk against core_clk
# ctl_clk is delayed at its root until its handshake registers are clocked with core_clk's. The
# root takes about 300 ps of delay, more than the 16 buffers that a branch may take.
estimate_parasitics -placement
set handshake [get_pins -hierarchical $handshake_pins]
set control_net [[$block findBTerm ctl_clk] getNet]
set control_root [lindex [lmap iterm [$control_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
lengthen control [load_pins $control_net] [location_of $control_root] [mean_arrival $handshake core_clk] \
  $handshake ctl_clk $branch_step 40
detailed_placement

# constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which the constraints read
# once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/pnrc_top/read_constraints.tcl
foreach scene [dict keys $timing_corners] {
  report_clock_latency -scenes $scene
}

source flow/pnrc_top/scan_repeaters.tcl

# repair at the slow and fast corners
# Setup is repaired with the test pins held, as sign-off's functional mode holds them. They are
# freed for design repair, which else leaves the slew of the scan enable tree alone, and for hold
# repair, so that the shift paths are padded in the same pass.
set_dont_use $repair_dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin

# test_mode
# The test_mode net reaches every partition and clock gate straight from its pin, and the placement
# estimate puts its slew at 75 ps, where sign-off found 2.1 ns. A grade that asks for it cuts that
# net alone into lengths, with every other net held.
if {$clock_max_wire_length > 0} {
  set held {}
  set test_net [[$block findBTerm test_mode] getNet]
  foreach net [$block getNets] {
    if {$net ne $test_net && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin $slew_margin -max_wire_length $clock_max_wire_length
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "clock: test_mode cut into lengths of at most $clock_max_wire_length um"
}
source flow/pnrc_top/read_constraints.tcl

# scan enable tree
# Placement repair left small buffers on the scan enable tree, some in the lane rows under the
# partitions, driving up to 140 um of wire. Their slew met the limit on the placement estimate but
# not once routed, so each buffer of that tree is made at least as strong as the tree's own cell.
set enable_drivers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive] || $drive >= $scan_enable_drive} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend enable_drivers $inst
      break
    }
  }
}
foreach inst $enable_drivers {
  replace_cell [$inst getName] $scan_enable_buffer
}
puts "clock: [llength $enable_drivers] scan enable buffers made $scan_enable_buffer"
detailed_placement
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use $repair_dont_use
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin
source flow/pnrc_top/read_constraints.tcl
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
report_checks -path_delay max -group_path_count 5 -format end
report_tns
report_worst_slack -max
report_worst_slack -min

write_db $build/clock.odb
write_def $build/clock.def
