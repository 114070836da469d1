source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_top/settings.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)

read_db $build/global.odb
source flow/pnrc_top/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use $repair_dont_use
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]


# lane ports
# Each lane port drives its partition pin through a port buffer in the first row under the
# partition, and each data and frame pin through the delay cells in the rows above it. All are kept
# from repair, so that every bit of a lane sees the same cells.
proc lane_stage {net cell x y} {
  insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name lane_stage -net_name lane_route
}

set row_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set lane_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set origin_y [lindex [$inst getLocation] 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[$iterm getBBox] yMin] > $origin_y} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port [lindex [$net getBTerms] 0]
    set cells [list $lane_port_buffer]
    if {![regexp {^fclk[0-9]+$} [$port getName]]} {
      lappend cells {*}$lane_delay_cells
    }
    set held [list $net]
    set stages {}
    set row 0
    foreach cell $cells {
      lappend stages [lane_stage [$iterm getNet] $cell $x [expr {$row_y + $row * $row_height}]]
      lappend held [$iterm getNet]
      incr row
    }
    set group [$block findGroup lanes_[$inst getName]]
    foreach stage $stages {
      set_dont_touch $stage
      if {$group ne "NULL"} {
        $group addInst [$block findInst [get_full_name $stage]]
      }
    }
    foreach held_net $held {
      set_dont_touch [get_nets [$held_net getName]]
    }
    incr lane_pins
  }
}
puts "placed: $lane_pins lane pins through their port stage"

# other ports
buffer_ports -inputs -outputs

# scan ports across the strip
# The partitions' chains reach the west pins across up to three partitions, and repair strings a
# score of small buffers along them. Each such net is buffered instead once in every strip of rows
# that it crosses, at the height of the partition's pin, and kept from repair.
proc trace_to_partition {net} {
  global block partition_master
  set seen {}
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $partition_master} {
        return [list $iterm [dict keys $seen]]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND} && ![dict exists $seen [[$other getNet] getName]]} {
            set next [$other getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return {}
    }
    set net $next
  }
  return {}
}

proc buffers_on {nets} {
  global block
  set found {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
      }
    }
  }
  dict keys $found
}

set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
proc strip_centres {y} {
  global block blocks dbu strip_least
  set core [$block getCoreArea]
  set y [expr {round($y * $dbu)}]
  set spans [lmap box $blocks { expr {[$box yMin] <= $y && [$box yMax] > $y ? [list [$box xMin] [$box xMax]] : [continue]} }]
  lmap gap [gaps $spans [$core xMin] [$core xMax]] {
    lassign $gap low high
    expr {$high - $low > round($strip_least * $dbu) ? ($low + $high) / 2.0 / $dbu : [continue]}
  }
}

proc gaps {spans from to} {
  set open {}
  set reach $from
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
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

set repeaters 0
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_name $port]
  set bterm [$block findBTerm $name]
  set found [trace_to_partition [$bterm getNet]]
  if {![llength $found]} {
    continue
  }
  lassign $found partition_pin path_nets
  set old [buffers_on $path_nets]
  if {[llength $old]} {
    remove_buffers {*}$old
  }
  set box [$partition_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set centres [lmap x [strip_centres $pin_y] { expr {$x >= min($port_x, $pin_x) && $x <= max($port_x, $pin_x) + $strip_reach ? $x : [continue]} }]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  # an output is buffered from the partition towards the pin, an input from the pin towards the
  # partition, each time on the net between the last repeater and the far end
  set order [lsort -real -decreasing $centres]
  if {!$output} {
    set order [lsort -real -increasing $centres]
  }
  # On an input, a repeater's own delay outweighs the wire's between neighbouring strips, so after
  # the first strip only those at least a spacing apart take one. Outputs keep one in every strip:
  # spaced, they took six slew buffers and lost 50 ps at SS against 20 ps gained on the inputs.
  if {!$output} {
    set spaced {}
    foreach x $order {
      if {![llength $spaced] || abs($x - [lindex $spaced end]) >= $scan_repeater_spacing} {
        lappend spaced $x
      }
    }
    set order $spaced
  }
  set held {}
  set chain {}
  foreach x $order {
    set net [expr {$output ? [$bterm getNet] : [$partition_pin getNet]}]
    lappend chain [insert_buffer -net [$net getName] -buffer_cell $scan_repeater_cell -location [list $x $pin_y] \
      -buffer_name scan_repeater -net_name scan_route]
    lappend held [$net getName]
    incr repeaters
  }
  set far_end [expr {$output ? $bterm : $partition_pin}]
  lappend held [[$far_end getNet] getName]
  foreach repeater $chain {
    set_dont_touch $repeater
  }
  foreach net_name $held {
    set_dont_touch [get_nets $net_name]
  }
  puts "placed: $name through [llength $order] repeaters to [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"
}

# repair
estimate_parasitics -placement
if {$top_max_wire_length > 0} {
  repair_design -max_wire_length $top_max_wire_length
} else {
  repair_design
}
# Repair may spend more area for each step of slack than by default, since the top's rows are
# mostly empty.
set_opt_config -area_per_period $top_area_per_period -close_reachable 1 -spend_slack $spend_slack
repair_timing -setup

# legal placement
detailed_placement
check_placement -verbose

# A grade that reserves the lane rows holds the lane stages on their legal sites from here on.
if {$reserve_lane_rows} {
  foreach inst [$block getInsts] {
    if {[string match lane_stage* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# supplies and constraints
global_connect
source flow/check_supplies.tcl
check_power_grid -net VDD
check_power_grid -net VSS
source flow/check_endpoints.tcl

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# area outside the partitions
# Taps count as cells here, as they fill rows that the top's logic cannot use.
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $partition_master} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
}
set core [$block getCoreArea]
set outside [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $partition_area}]
puts [format "placed: %d cells, %.1f um2 of cells and taps, %.1f um2 of SRAMs, %.1f um2 outside the partitions, utilization %.1f%%" \
  $cells $cell_area $sram_area $outside [expr {100 * ($cell_area + $sram_area) / $outside}]]

# drop estimate
# The SRAMs draw the powers of the specification, and the bumps lie on the planned 50 um grid of
# each rail. The partitions' models carry no power, so their current is missing here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  }
}
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size -bump_interval 2
analyze_power_grid -net VDD -source_type BUMPS
analyze_power_grid -net VSS -source_type BUMPS

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
