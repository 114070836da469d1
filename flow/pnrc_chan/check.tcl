source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_chan/settings.tcl

set layout $build/placed.odb
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
}
read_db $layout
source flow/read_constraints.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "check: FAIL $text"
}

# utilization
# fill is left out. the placed partition lies below the target, and the tree and repair take the
# routed one up to it, or at most five points short where they grew it by less than planned
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set used [expr {double($cell_area) / ([$core dx] * [$core dy])}]
puts [format "check: utilization %.1f%% of the core, target %.0f%% after the tree and repair" [expr {100 * $used}] [expr {100 * $utilization}]]
if {$utilization != 0.58 || $growth < 1.0} {
  fault "floorplan settings: utilization $utilization and growth $growth, the plan sizes for 0.58 and a growth of 1 or more"
}
if {!$routed && $used > $utilization} {
  fault [format "placed utilization %.1f%% is already above the target" [expr {100 * $used}]]
}
if {$routed && ($used > $utilization + 0.005 || $used < $utilization - 0.05)} {
  fault [format "routed utilization %.1f%% is not within five points under the target" [expr {100 * $used}]]
}

# m4 straps
foreach net {VDD VSS} {
  set centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M4"} {
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box dy] < round($m4_width * $dbu)} {
          fault "M4 strap of $net at [expr {[$box yMin] / double($dbu)}] um is narrower than $m4_width um"
        }
      }
    }
  }
  set centers [lsort -integer $centers]
  foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
    if {$high - $low > round($m4_pitch * $dbu)} {
      fault "M4 straps of $net are [expr {($high - $low) / double($dbu)}] um apart, over $m4_pitch um"
    }
  }
  puts "check: [llength $centers] M4 straps of $net, $m4_width um wide"
}

# keep-out
set capture_top [expr {[$core yMin] + round($capture_rows * 0.27 * $dbu)}]
set keep_out_top [expr {$capture_top + round($keep_out_rows * 0.27 * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $capture_top && $y < $keep_out_top} {
    fault "row [$row getName] lies in the keep-out"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] > $capture_top && [$box yMin] < $keep_out_top} {
    fault "[$inst getName] lies in the keep-out"
  }
}
puts "check: keep-out of $keep_out_rows rows above the capture rows"

# pin sides and layers
proc pin_edge {term} {
  global die
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

set expected {}
foreach port [get_ports {adc_data[*] adc_frame fclk}] {
  dict set expected [get_name $port] [list south $south_layer]
}
foreach port [get_ports $north_ports] {
  dict set expected [get_name $port] [list north $north_layer]
}
foreach port [get_ports $east_ports] {
  dict set expected [get_name $port] [list east $east_layer]
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $expected $name]} {
    fault "port $name has no side in the settings"
    continue
  }
  lassign [dict get $expected $name] side layer
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[pin_edge $term] ne $side} {
    fault "port $name is on the [pin_edge $term] edge, not $side"
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    fault "port $name is on [[$box getTechLayer] getName], not $layer"
  }
}
puts "check: [dict size $expected] ports on their sides"

# lane order and capture pairs
set previous -1
foreach port [sort_ports [get_ports {adc_data[*]}]] {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $previous} {
    fault "port $port is out of bit order"
  }
  set previous $x
}
set slot [expr {[$core dx] / 34}]
set pairs 0
foreach port [get_ports {adc_data[*] adc_frame}] {
  set term [$block findBTerm [get_name $port]]
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set rows {}
  foreach inst [capture_registers [$term getNet]] {
    set cell [$inst getBBox]
    set row [expr {([$cell yMin] - [$core yMin]) / round(0.27 * $dbu)}]
    lappend rows [list [is_falling $inst] $row]
    if {abs(([$cell xMin] + [$cell xMax]) / 2 - $x) > $slot / 2} {
      fault "capture register [$inst getName] is not under its pin"
    }
  }
  if {[lsort $rows] ne {{0 1} {1 0}}} {
    fault "port [get_name $port] has capture registers in rows $rows, not falling in row 0 and rising in row 1"
  }
  incr pairs
}
puts "check: $pairs capture pairs under their pins"

# clock pins
proc pin_x {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}
if {[pin_x fclk] <= [pin_x {adc_data[15]}] || [pin_x fclk] >= [pin_x {adc_data[16]}]} {
  fault "fclk is not between lane bits 15 and 16"
}
if {abs([pin_x core_clk] - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 10} {
  fault "core_clk is not in the middle of the north edge"
}
puts "check: fclk in the middle of the lane, core_clk in the middle of the north edge"

# macros
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ne "R0"} {
      fault "macro [$inst getName] is placed [$inst getOrient], not R0"
    }
  }
}
puts "check: $macros macros, all in R0"

# scan chains
# a link may pass buffers and inverters that repair put in
proc chain_link {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list register $inst]
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          set found [chain_link [$out getNet]]
          if {[lindex $found 0] ne "end"} {
            return $found
          }
        }
      }
    }
  }
  return [list end $net]
}

proc chain_ports {net} {
  set ports [lmap term [$net getBTerms] { $term getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend ports {*}[chain_ports [$out getNet]]
        }
      }
    }
  }
  return $ports
}

set on_chain {}
foreach chain $chains {
  lassign $chain clock scan_in_port scan_out_port
  set domain {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set domain [[$block findInst [get_full_name $register]] getName] 1
  }
  set net [[$block findBTerm $scan_in_port] getNet]
  set length 0
  set seen_rising 0
  set last ""
  while {1} {
    lassign [chain_link $net] kind next
    if {$kind eq "end"} {
      set net $next
      break
    }
    set name [$next getName]
    if {[dict exists $on_chain $name]} {
      fault "chain $scan_in_port loops at $name"
      break
    }
    dict set on_chain $name 1
    if {![dict exists $domain $name]} {
      fault "chain $scan_in_port on $clock holds $name of another clock"
    }
    if {[is_falling $next]} {
      if {$seen_rising} {
        fault "chain $scan_in_port has falling-edge register $name after a rising-edge one"
      }
    } else {
      set seen_rising 1
    }
    set last $name
    set net [[$next findITerm QN] getNet]
    incr length
  }
  set ends [chain_ports $net]
  if {$scan_out_port ni $ends} {
    fault "chain $scan_in_port does not end at $scan_out_port"
  }
  if {[string match *.stage1* $last]} {
    fault "chain $scan_in_port ends on synchronizer stage $last"
  }
  puts "check: chain $scan_in_port to $scan_out_port on $clock, $length registers"
}

# spare registers
# With a spare list in SPARES, a listed spare register passes off the chains when D, SI, SE and CLK
# are on the listed tie net of its own cluster, driven by that cluster's tie-low cell alone, and QN
# is open.
set spares {}
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
  set stream [open $::env(SPARES)]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set columns [join {instance cell cluster x_um y_um orientation inputs} \t]
  if {![string match #* [lindex $lines 0]] || [lindex $lines 1] ne $columns} {
    error "check: $::env(SPARES) is not a spare list"
  }
  foreach line [lrange $lines 2 end] {
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      error "check: row of $::env(SPARES) not understood: $line"
    }
    lassign $fields name cell cluster
    set inputs {}
    if {[lindex $fields 6] ne "-"} {
      foreach entry [split [lindex $fields 6] " "] {
        if {![regexp {^([^=]+)=(.+)$} $entry -> pin net]} {
          error "check: input $entry of $name in $::env(SPARES) not understood"
        }
        dict set inputs $pin $net
      }
    }
    dict set spares $name [dict create cell $cell cluster $cluster inputs $inputs]
  }
  if {![dict size $spares]} {
    error "check: $::env(SPARES) lists no spares"
  }
}

proc spare_fault {inst} {
  global spares
  set tie_cell TIELOx1_ASAP7_75t_R
  set name [$inst getName]
  if {![dict exists $spares $name]} {
    return "not listed as a spare"
  }
  set cell [[$inst getMaster] getName]
  if {$cell ne [dict get $spares $name cell]} {
    return "a $cell, listed as a [dict get $spares $name cell]"
  }
  set cluster [dict get $spares $name cluster]
  foreach pin {CLK D SE SI} {
    if {![dict exists $spares $name inputs $pin]} {
      return "the list names no net for $pin"
    }
    set listed [dict get $spares $name inputs $pin]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $listed} {
      set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      return "$pin is on $found, the list names $listed"
    }
    if {![string match spare_${cluster}_* $listed]} {
      return "$pin is on $listed, which is no net of cluster $cluster"
    }
    set drivers [lmap term [$net getBTerms] { $term getName }]
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set tie [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || ![string match */L [lindex $drivers 0]] || $tie eq ""
        || [[$tie getMaster] getName] ne $tie_cell || ![dict exists $spares [$tie getName]]
        || [dict get $spares [$tie getName] cluster] ne $cluster} {
      set found [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]
      return "$pin net $listed is driven by $found, not by the L pin of a listed $tie_cell of cluster $cluster alone"
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    return "QN is on [$output getName], not open"
  }
  return ""
}

set spares_passed 0
foreach inst [$block getInsts] {
  if {[is_scan_register $inst] && ![dict exists $on_chain [$inst getName]]} {
    if {![dict size $spares]} {
      fault "scan register [$inst getName] is on no chain"
      continue
    }
    set reason [spare_fault $inst]
    if {$reason eq ""} {
      incr spares_passed
    } else {
      fault "scan register [$inst getName] is on no chain, $reason"
    }
  }
}
if {[dict size $spares]} {
  dict for {name row} $spares {
    if {![regexp {^SDF[HL]x} [dict get $row cell]]} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      fault "listed spare register $name is not in the layout"
    } elseif {[dict exists $on_chain $name]} {
      fault "listed spare register $name is on a chain"
    }
  }
  puts "check: $spares_passed listed spares off the chains, tied low"
}

# routing layers
# the partition's top layer is the specification's and is read from its limits
set limits [read [open signoff/$top.limits.toml]]
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer
set highest [lindex [split $signal_layers -] 1]
if {$highest ne $top_layer} {
  fault "signal layers end at $highest, the specification's top layer is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fault "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set layers [lsort -unique [lmap pin [[$block findBTerm $net] getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
  if {$layers ne $supply_pin_layer} {
    fault "supply pins of $net on $layers, not $supply_pin_layer"
  }
}
puts "check: signals on $signal_layers, supply pins on $supply_pin_layer, top layer $top_layer"

if {[llength $faults]} {
  error "check: [llength $faults] faults"
}
puts "check: pass"
