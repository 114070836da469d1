proc fail {message} {
  puts "area: FAIL $message"
  exit 1
}

# level and layout
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {chan top}} {
  fail "LEVEL must be chan or top"
}
set level $::env(LEVEL)
if {![info exists ::env(LAYOUT)] || ![file isfile $::env(LAYOUT)]} {
  fail "no layout at '[expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : ""}]'"
}
set layout $::env(LAYOUT)

# views
source flow/libraries.tcl
source flow/pnrc_$level/settings.tcl
read_physical_views
if {$level eq "top"} {
  foreach master [list $histogram_master $boundary_master $template_master] {
    read_lef $platform/lef/$master.lef
  }
  read_lef $layout_views_dir/$partition_master.lef
}
if {[catch {read_def $layout} message]} {
  fail "$layout not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$layout gave no design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# components declared against those read
set stream [open $layout]
set declared -1
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
    break
  }
}
close $stream
set instances [llength [$block getInsts]]
if {$declared != $instances} {
  fail "$layout declares $declared components, $instances were read"
}

# unit of a hierarchical name
# A unit is the path down to its first u_ instance, so that a generate scope stays with its unit
# (g_channel[2].u_histogram). A name without hierarchy belongs to the level itself, and so does a
# clock gate's wrapper that stands in the level itself (u_feature_gate.u_icg).
set own_unit pnrc_$level
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] == 2 && [lindex $parts 1] eq "u_icg"} {
    return $::own_unit
  }
  if {[llength $parts] < 2} {
    return $::own_unit
  }
  set unit {}
  foreach part [lrange $parts 0 end-1] {
    lappend unit $part
    if {[string match u_* $part]} {
      break
    }
  }
  join $unit .
}

# classes by master and name
# Buffers and inverters are told apart from logic by the kit's names (BUF, HB, INV). Hold repair
# names its cells hold*, the lane stages are lane_*, and the clock trees are clkbuf_* from the tree
# builder, clock_* for the core_clk trunk and its feeds, and *_delay_N for the buffers that lengthen
# a branch. An inverter is a repeater only under a repair name. Synthesis inverters, the cones that
# repair rebuilt (remap*) and the ECO's cells (mask_*) are logic.
set repair_names {^(rebuffer|split|wire|max_length|load_slew|input|output)[0-9]+$}
array set class {}
set logic {}
set repeaters {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set type [$master getType]
  set buffer [regexp {^(BUF|HB)} $cell]
  set inverter [regexp {^INV} $cell]
  if {$type eq "CORE_SPACER"} {
    # Decoupling cells are spacers too. They are left without a class, which stops the table.
    if {[regexp {^FILLER} $cell]} {
      set class($inst) fill
    }
  } elseif {$type eq "CORE_WELLTAP"} {
    set class($inst) [expr {[string match PHY_EDGE_* $name] ? "tap/edge" : "tap/grid"}]
  } elseif {[$master isBlock]} {
    if {$level eq "top" && $cell eq $partition_master} {
      set class($inst) macro/partition
    } elseif {[string match fakeram* $cell]} {
      set class($inst) macro/sram
    }
  } elseif {[string match spare_* $name]} {
    lappend spares $inst
  } elseif {[regexp {^TIE} $cell]} {
    set class($inst) tie
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    set class($inst) register/flip_flop
  } elseif {[regexp {^(DHL|DLL)} $cell]} {
    set class($inst) register/latch
  } elseif {[regexp {^ICG} $cell]} {
    set class($inst) register/clock_gate
  } elseif {$buffer && [string match hold* $name]} {
    set class($inst) hold
  } elseif {($buffer || $inverter) && [string match lane_* $name]} {
    set class($inst) repeater/lane
  } elseif {($buffer || $inverter) && [regexp {_delay_[0-9]+$} $name]} {
    set class($inst) clock/balance
  } elseif {($buffer || $inverter) && [regexp {^clock_} $name]} {
    set class($inst) clock/trunk
  } elseif {($buffer || $inverter) && [regexp {^clkbuf_} $name]} {
    set class($inst) clock/tree
  } elseif {$buffer || ($inverter && [regexp $repair_names $name])} {
    lappend repeaters $inst
  } else {
    lappend logic $inst
  }
}
foreach inst $repeaters {
  set transparent($inst) 1
}
foreach {inst name} [array get class] {
  if {$name in {hold repeater/lane} || [string match clock/* $name]} {
    set transparent($inst) 1
  }
}

# connectivity through repeaters
# A net's leaves are the pins and ports at the far end of its repeaters, and its origin is the pin
# or port that drives the first of them.
proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

proc leaves {net} {
  global leaf_memo transparent
  if {[info exists leaf_memo($net)]} {
    return $leaf_memo($net)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists transparent($inst)]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [set next [signal_net $out]] ne ""} {
          lappend found {*}[leaves $next]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  set leaf_memo($net) $found
}

proc origin {net} {
  global origin_memo transparent
  if {[info exists origin_memo($net)]} {
    return $origin_memo($net)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set found [list pin $iterm]
    if {[info exists transparent($inst)]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [set previous [signal_net $input]] ne ""} {
          set found [origin $previous]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list port [$bterm getName]]
    }
  }
  set origin_memo($net) $found
}

proc nets_of {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal] && [set net [signal_net $iterm]] ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# spares
# A spare is used when an input is off the spares' tie cells or an output drives anything. A spare
# tie cell is used when it drives a cell that is not a spare.
proc is_spare_tie {inst} {
  expr {[string match spare_* [$inst getName]] && [regexp {^TIE} [[$inst getMaster] getName]]}
}
foreach inst $spares {
  set used 0
  foreach iterm [$inst getITerms] {
    if {[set net [signal_net $iterm]] eq ""} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [is_spare_tie [$other getInst]]} {
          set tied 1
        }
      }
      if {!$tied} {
        set used 1
      }
    } elseif {[llength [$net getBTerms]]} {
      set used 1
    } else {
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load ne $inst && !([is_spare_tie $inst] && [string match spare_* [$load getName]])} {
          set used 1
        }
      }
    }
  }
  set class($inst) [expr {$used ? "spare/used" : "spare/free"}]
}

# logic by unit
# Synthesis flattened the design, so most logic cells carry no hierarchy. Each takes the unit of
# the registers and clock gates nearest in its fanout, counted in cells, and the unit that most of
# them share at that depth; ties go to the first unit by name. Logic with no register in its fanout
# takes the unit nearest in its fanin the same way. This is a heuristic: a cone that feeds two
# units is counted to one of them whole.
array set unit {}
foreach inst [$block getInsts] {
  if {[info exists class($inst)] && [string match register/* $class($inst)]} {
    set unit($inst) [unit_of [$inst getName]]
  }
}
array set is_logic {}
foreach inst $logic {
  set is_logic($inst) 1
}

proc cells_of {ends} {
  lmap end $ends {
    expr {[lindex $end 0] eq "pin" ? [[lindex $end 1] getInst] : [continue]}
  }
}

array set loads {}
array set drivers {}
foreach inst $logic {
  set loads($inst) {}
  foreach net [nets_of $inst Output] {
    lappend loads($inst) {*}[cells_of [leaves $net]]
  }
  set drivers($inst) {}
  foreach net [nets_of $inst Input] {
    lappend drivers($inst) {*}[cells_of [list [origin $net]]]
  }
}

proc majority {votes} {
  set ranked [lsort -stride 2 -index 0 [dict get $votes]]
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $ranked]
  lindex $ranked 0
}

proc attribute {pending toward away} {
  global unit is_logic split_votes
  upvar #0 $toward near
  upvar #0 $away far
  while {[llength $pending]} {
    set fresh {}
    foreach inst $pending {
      if {[info exists unit($inst)] || [dict exists $fresh $inst]} {
        continue
      }
      set votes {}
      foreach other $near($inst) {
        if {[info exists unit($other)]} {
          dict incr votes $unit($other)
        }
      }
      if {[dict size $votes]} {
        dict set fresh $inst [majority $votes]
      }
      if {[dict size $votes] > 1} {
        incr split_votes
      }
    }
    set pending {}
    dict for {inst name} $fresh {
      set unit($inst) $name
    }
    dict for {inst name} $fresh {
      foreach other $far($inst) {
        if {[info exists is_logic($other)] && ![info exists unit($other)]} {
          lappend pending $other
        }
      }
    }
    set pending [lsort -unique $pending]
  }
}
set anchors [array size unit]
set split_votes 0
attribute $logic loads drivers
set by_fanout [expr {[array size unit] - $anchors}]
attribute [lmap inst $logic { expr {[info exists unit($inst)] ? [continue] : $inst} }] drivers loads
set by_fanin [expr {[array size unit] - $anchors - $by_fanout}]
puts "units: [llength $logic] logic cells, $by_fanout by fanout and $by_fanin by fanin, $split_votes of them between units"
foreach inst $logic {
  if {[info exists unit($inst)]} {
    set class($inst) logic/$unit($inst)
  }
}

# repeaters by the net that they drive
# A repeater takes the class of the whole buffered net that it lies on, from that net's origin and
# leaves, by the first rule that matches in this order: lane, clock, scan, configuration, partition
# crossing, SRAM bus, herald and decision, memory access, configuration by register file, other.
# The order is a choice: a net from a partition to an SRAM counts as a crossing, and a register
# file net to an SRAM as the SRAM bus. Memory access is software's path to the SRAM rows through
# u_memory_access, whose nets run along the strip between the west end and every histogram engine.
if {$level eq "top"} {
  set lane_ports {^(adc[0-9]+_(data\[[0-9]+\]|frame)|fclk[0-9]+)$}
  set config_ports {^s_axi_}
  set config_units {u_axi u_ctl_registers u_core_registers}
} else {
  set lane_ports {^adc_(data\[[0-9]+\]|frame)$}
  set config_ports {^cfg_}
  set config_units {}
}
set scan_inputs {^(scan_in\[[0-9]+\]|scan_en|test_mode)$}
set scan_outputs {^scan_out\[[0-9]+\]$}
set herald_ports {^(herald_word\[[0-9]+\]|pump_marker)$}

# what an end of a net is: kind, name, and the unit of a cell
proc describe {end} {
  global class unit
  lassign $end kind object
  if {$kind eq "port"} {
    return [list port $object ""]
  }
  set inst [$object getInst]
  set pin [[$object getMTerm] getName]
  if {[info exists class($inst)] && $class($inst) eq "macro/partition"} {
    return [list partition $pin ""]
  }
  if {[info exists class($inst)] && $class($inst) eq "macro/sram"} {
    return [list sram $pin ""]
  }
  set role cell
  if {[[$object getMTerm] getSigType] eq "CLOCK"} {
    set role clock
  } elseif {$pin in {SI SE}} {
    set role scan
  }
  set owner ""
  if {[info exists unit($inst)]} {
    set owner $unit($inst)
  }
  return [list $role $pin $owner]
}

proc net_class {inst} {
  global lane_ports config_ports config_units scan_inputs scan_outputs herald_ports level
  set from {}
  foreach net [nets_of $inst Input] {
    set from [describe [origin $net]]
  }
  set ends {}
  foreach net [nets_of $inst Output] {
    lappend ends {*}[lmap end [leaves $net] { describe $end }]
  }
  lassign $from from_kind from_name from_unit
  set kinds [lmap end $ends { lindex $end 0 }]

  # lane and clock
  if {$from_kind eq "port" && [regexp $lane_ports $from_name]} {
    return repeater/lane
  }
  foreach end $ends {
    lassign $end kind name
    if {$kind eq "clock" || ($kind eq "sram" && $name eq "clk") || ($kind eq "partition" && $name in {core_clk fclk})} {
      return clock/tree
    }
  }

  # scan
  if {($from_kind eq "port" && [regexp $scan_inputs $from_name]) || ($from_kind eq "partition" && [regexp $scan_outputs $from_name])} {
    return repeater/scan
  }
  set scan_only [llength $ends]
  foreach end $ends {
    lassign $end kind name
    if {!($kind eq "scan" || ($kind eq "port" && [regexp $scan_outputs $name]) || ($kind eq "partition" && [regexp $scan_inputs $name]))} {
      set scan_only 0
    }
  }
  if {$scan_only} {
    return repeater/scan
  }

  # configuration pins and ports
  if {$from_kind eq "port" && [regexp $config_ports $from_name]} {
    return repeater/config
  }
  foreach end $ends {
    lassign $end kind name
    if {($kind eq "port" && [regexp {^s_axi_} $name]) || ($kind eq "partition" && [string match cfg_* $name])} {
      return repeater/config
    }
  }

  # partition crossing: the partitions' pins at the top, the level's own ports in the partition
  if {$level eq "top" && ($from_kind eq "partition" || "partition" in $kinds)} {
    return repeater/partition
  }
  if {$level eq "chan" && ($from_kind eq "port" || "port" in $kinds)} {
    return repeater/partition
  }

  # SRAM bus, herald and decision
  if {$from_kind eq "sram" || "sram" in $kinds} {
    return repeater/sram
  }
  if {$from_kind eq "port" && [regexp $herald_ports $from_name]} {
    return repeater/herald
  }
  foreach end $ends {
    lassign $end kind name end_unit
    if {($kind eq "port" && [regexp $herald_ports $name]) || $end_unit eq "u_bin_tracker"} {
      return repeater/herald
    }
  }

  # memory access
  if {$from_unit eq "u_memory_access" || "u_memory_access" in [lmap end $ends { lindex $end 2 }]} {
    return repeater/memory_access
  }

  # register file
  set own [llength $ends]
  foreach end $ends {
    if {[lindex $end 2] ni $config_units} {
      set own 0
    }
  }
  if {$from_unit in $config_units || $own} {
    return repeater/config
  }
  return repeater/other
}

foreach inst $repeaters {
  set class($inst) [net_class $inst]
}

# table
# Shares are of the level's standard-cell area, which leaves out fill and the macros.
set counts {}
set areas {}
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists class($inst)]} {
    lappend unclassified "[$inst getName] ([$master getName])"
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[dict exists $areas $class($inst)]} {
    set area [expr {$area + [dict get $areas $class($inst)]}]
  }
  dict incr counts $class($inst)
  dict set areas $class($inst) $area
}
if {[llength $unclassified]} {
  puts "area: [llength $unclassified] instances unclassified, the first [join [lrange $unclassified 0 9] {, }]"
  fail "unclassified instances"
}

set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
dict for {name count} $counts {
  if {[string match macro/* $name]} {
    incr macro_count $count
    set macro_area [expr {$macro_area + [dict get $areas $name]}]
  } elseif {$name ne "fill"} {
    incr cell_count $count
    set cell_area [expr {$cell_area + [dict get $areas $name]}]
  }
}

# Classes are listed in a fixed order of their groups and by name within a group. Every class but
# the units is listed at both levels, with no cells where a level has none, so that tables compare
# line by line.
foreach name {register/flip_flop register/latch register/clock_gate repeater/lane
  repeater/scan repeater/config repeater/partition repeater/sram repeater/herald repeater/memory_access
  repeater/other hold clock/trunk clock/balance clock/tree tap/grid tap/edge tie spare/free spare/used} {
  if {![dict exists $counts $name]} {
    dict set counts $name 0
    dict set areas $name 0.0
  }
}
set rows {}
foreach group {logic/* register/* repeater/* hold clock/* tap/* tie spare/*} {
  foreach name [lsort [dict keys $counts $group]] {
    set area [dict get $areas $name]
    lappend rows [list $name [dict get $counts $name] [format %.3f $area] [format %.2f [expr {100 * $area / $cell_area}]]]
  }
}
lappend rows [list standard_cells $cell_count [format %.3f $cell_area] 100.00]
foreach name [lsort [dict keys $counts macro/*]] {
  lappend rows [list $name [dict get $counts $name] [format %.3f [dict get $areas $name]] -]
}
lappend rows [list all_but_fill [expr {$cell_count + $macro_count}] [format %.3f [expr {$cell_area + $macro_area}]] -]
if {[dict exists $counts fill]} {
  lappend rows [list fill [dict get $counts fill] [format %.3f [dict get $areas fill]] -]
}
foreach row $rows {
  puts "area: [join $row { }]"
}

# totals against the layout
# The rows of the classes must sum to every instance that is not fill, counted here from the
# masters alone.
set layout_count 0
set layout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^FILLER} [$master getName]]} {
    incr layout_count
    set layout_area [expr {$layout_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_count 0
set row_area 0.0
foreach row $rows {
  lassign $row name count area
  if {$name ni {standard_cells all_but_fill fill}} {
    incr row_count $count
    set row_area [expr {$row_area + $area}]
  }
}
if {$row_count != $layout_count || abs($row_area - $layout_area) > 0.01} {
  fail [format "the classes sum to %d instances and %.3f um2, the layout has %d and %.3f um2" \
    $row_count $row_area $layout_count $layout_area]
}

# each instance's class, on request
if {[info exists ::env(CLASS_LIST)] && $::env(CLASS_LIST) ne ""} {
  set stream [open $::env(CLASS_LIST) w]
  puts $stream "# generated by flow/area_classes.tcl from $layout, level $level"
  puts $stream [join {instance cell class} \t]
  foreach inst [$block getInsts] {
    if {$class($inst) ne "fill"} {
      puts $stream [join [list [$inst getName] [[$inst getMaster] getName] $class($inst)] \t]
    }
  }
  close $stream
}

if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set stream [open $::env(OUT) w]
  puts $stream "# generated by flow/area_classes.tcl from $layout, level $level"
  puts $stream [join {class count area_um2 share_percent} \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}
puts [format "area: pass, %d instances and %.3f um2 without fill, as in the layout" $layout_count $layout_area]
