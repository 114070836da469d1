source flow/pnrc_chan/settings.tcl
source flow/libraries.tcl
source flow/queries.tcl
set_thread_count $::env(THREADS)

# spares placed with the design stand on the clock stage's layout
if {$spares_designed_in} {
  read_db $build/spared.odb
} else {
  read_db $build/clock.odb
}
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# the tops' openings
# Both tops were routed against release 1.2's abstract and are not routed again, so the partition
# keeps its own wires out of the places where a top may have metal: the pin layer's strip along
# each edge, outside the track of each pin, and the column beside each supply pin. A pin's track stays
# open three least spacings wide on either side, the spacing of wide metal, which the router keeps
# from a blockage, and the strips alone cover the ends of the supply columns, so that a pin beside
# a column keeps its track.
proc gaps {spans from to} {
  set open {}
  set reach $from
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low >= $to} {
      break
    }
    if {$low > $reach} {
      lappend open [list $reach $low]
    }
    set reach [expr {max($reach, $high)}]
  }
  if {$to > $reach} {
    lappend open [list $reach $to]
  }
  return $open
}

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [expr {round($top_edge_strip * $dbu)}]
set clearance [expr {round($top_supply_clearance * $dbu)}]
set edges [list south $south_layer north $north_layer east $east_layer]
set blockages 0

# the tops' own metal over the partition, listed by flow/pnrc_chan/top_metal.py, which also reaches
# out of the openings in a few places, such as a top supply strap's end, and runs along its own
# supply straps. within the edge strips the strips' blockages govern, and a pin's wire keeps to its
# track beside the top's wires into that pin as in release 1.2, so the list is cut at the strips.
# each blockage keeps the width of its shape
set listed 0
set top_metal [open $partition_top_metal]
foreach line [split [read $top_metal] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match layer* $line]} {
    continue
  }
  lassign [split $line \t] layer_name x0 y0 x1 y1
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  if {$layer_name eq $south_layer} {
    set y0 [expr {max($y0, [$die yMin] + $strip)}]
  }
  if {$layer_name eq $north_layer} {
    set y1 [expr {min($y1, [$die yMax] - $strip)}]
  }
  if {$layer_name eq $east_layer} {
    set x1 [expr {min($x1, [$die xMax] - $strip)}]
  }
  if {$x1 <= $x0 || $y1 <= $y0} {
    continue
  }
  set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
  $obstruction setEffectiveWidth [expr {min($x1 - $x0, $y1 - $y0)}]
  incr listed
}
close $top_metal
if {$listed == 0} {
  error "route: no shapes read from $partition_top_metal"
}
puts "route: $listed blockages over the tops' own metal"

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$chan_recover_power > 0} {
  repair_timing -recover_power $chan_recover_power
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# the strips and columns
# they are blocked only after global routing, since on its coarse grid they take the whole M5
# capacity of the tiles along the edges and would send the lane pins' wires down to M3 at the pin,
# where release 1.2 ran them up on M5. Within each opening, blockages of the least width close the
# tracks beside the pin and the pin's own track behind it, where other nets were routed, so a pin's
# own wire leaves it by a via. Being narrow, they need only the least spacing.
proc block {layer x0 y0 x1 y1} {
  global block
  if {$x1 <= $x0 || $y1 <= $y0} {
    return 0
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  return 1
}

foreach {edge layer_name} $edges {
  set layer [$tech findLayer $layer_name]
  set spacing [expr {3 * [$layer getSpacing]}]
  set width [$layer getWidth]
  set pitch [$layer getPitch]
  set tracks {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$edge eq "east" && [$box xMax] == [$die xMax]} {
          lappend tracks [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          set x0 [expr {[$die xMax] - $strip}]
          foreach offset [list -$pitch $pitch] {
            set low [expr {$center + $offset - $width / 2}]
            incr blockages [block $layer $x0 $low [$die xMax] [expr {$low + $width}]]
          }
          set low [expr {$center - $width / 2}]
          incr blockages [block $layer $x0 $low [expr {[$box xMin] - $spacing}] [expr {$low + $width}]]
        } elseif {$edge in {south north} && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
          if {($edge eq "south") != ([$box yMin] == [$die yMin])} {
            continue
          }
          lappend tracks [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$edge eq "south"} {
            set y0 [$die yMin]
            set y1 [expr {[$die yMin] + $strip}]
            set behind_low [expr {[$box yMax] + $spacing}]
            set behind_high $y1
          } else {
            set y0 [expr {[$die yMax] - $strip}]
            set y1 [$die yMax]
            set behind_low $y0
            set behind_high [expr {[$box yMin] - $spacing}]
          }
          foreach offset [list -$pitch $pitch] {
            set low [expr {$center + $offset - $width / 2}]
            incr blockages [block $layer $low $y0 [expr {$low + $width}] $y1]
          }
          set low [expr {$center - $width / 2}]
          incr blockages [block $layer $low $behind_low [expr {$low + $width}] $behind_high]
        }
      }
    }
  }
  if {$edge eq "east"} {
    foreach gap [gaps $tracks [$die yMin] [$die yMax]] {
      lassign $gap low high
      incr blockages [block $layer [expr {[$die xMax] - $strip}] $low [$die xMax] $high]
    }
  } else {
    set y0 [expr {$edge eq "south" ? [$die yMin] : [$die yMax] - $strip}]
    foreach gap [gaps $tracks [$die xMin] [$die xMax]] {
      lassign $gap low high
      incr blockages [block $layer $low $y0 $high [expr {$y0 + $strip}]]
    }
  }
  puts "route: [llength $tracks] pin tracks open in the $edge strip on $layer_name"
}

set supplies {}
foreach net_name {VDD VSS} {
  foreach term [[$block findNet $net_name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend supplies [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set y0 [expr {[$die yMin] + $strip}]
set y1 [expr {[$die yMax] - $strip}]
dict for {layer_name spans} $supplies {
  set layer [$tech findLayer $layer_name]
  foreach span $spans {
    lassign $span low high
    foreach gap [gaps $spans [expr {$low - $clearance}] [expr {$high + $clearance}]] {
      odb::dbObstruction_create $block $layer [lindex $gap 0] $y0 [lindex $gap 1] $y1
      incr blockages
    }
  }
}
puts "route: $blockages blockages over the tops' openings"

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/route_drc.rpt
check_wiring

# antennas
# the kit's technology LEF has no antenna rules, so this check finds nothing by construction
check_antennas

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
source flow/check_supplies.tcl

write_db $build/routed.odb
write_def $build/routed.def
