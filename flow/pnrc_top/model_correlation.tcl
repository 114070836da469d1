source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl

# one view and one corner a session. the flat view reads every level's final netlist and extraction,
# the partition view times the top with the partitions' models, and the top view times the top's own
# model alone
set view $::env(CORRELATION_VIEW)
set kit_corner [string toupper $::env(CORNER)]
set corner_name [string tolower $kit_corner]
set results $layout_dir/correlation
file mkdir $results

if {$view eq "flat"} {
  set timing_corners [list flat $kit_corner]
  source flow/libraries.tcl
  foreach master [list $histogram_master $boundary_master $template_master] {
    read_liberty $lib_dir/$master.lib
  }
  read_verilog $partition_build/final.v
  read_verilog $layout_dir/final.v
  link_design $top
  read_spef $layout_dir/final.spef
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]]
  foreach partition $partitions {
    read_spef -path $partition $partition_build/final.spef
  }
} elseif {$view eq "partition"} {
  set timing_corners [list view $kit_corner]
  source flow/libraries.tcl
  source flow/pnrc_top/timing_views.tcl
  read_db $layout_dir/final.odb
  read_spef $layout_dir/final.spef
} elseif {$view eq "top"} {
  set timing_corners [list view $kit_corner]
  source flow/libraries.tcl
  read_liberty $layout_dir/views/${top}_$corner_name.lib

  # the model as the one cell of a netlist with the top's ports
  set source [open $layout_dir/final.v]
  set netlist [read $source]
  close $source
  set header [string range $netlist [string first "module $top " $netlist] [string first ";\n\n" $netlist]]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $header]
  set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
  set wrapper [open $results/${top}_model.v w]
  puts $wrapper "module ${top}_model ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $top u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $results/${top}_model.v
  link_design ${top}_model
} else {
  error "correlation: CORRELATION_VIEW is $view, not flat, partition or top"
}
set_thread_count $::env(THREADS)

# port delays count from each clock's edge at its port, so that the three views see the same outside
# constraints. with the tree built they would count from the register nearest the mean arrival of
# the registers that a view shows, and the views show different registers
set ::clock_tree_built 0
read_sdc constraints/$top.sdc
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
  source flow/pnrc_top/partition_crossings.tcl
}

# port groups: name, direction, ports
set partition_groups {
  {lane input {adc_data[*] adc_frame}}
  {cfg input {cfg_* core_rst_n}}
  {res_sts output {res_* sts_*}}
  {scan_in input {scan_in[*] scan_en test_mode}}
  {scan_out output {scan_out[*]}}
}
set top_groups {
  {lane input {adc*_data[*] adc*_frame}}
  {pump_marker input {pump_marker}}
  {herald_word output {herald_word[*]}}
  {axi_in input {s_axi_*}}
  {axi_out output {s_axi_*}}
  {scan_in input {scan_in[*] scan_en test_mode}}
  {scan_out output {scan_out[*]}}
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# arrival of each clock edge at a level's clock entry: the top's clock port, or the leaf pin that
# drives a partition's clock pin. read ahead of the path searches
proc entry_arrivals {entries} {
  set found {}
  dict for {clock_name entry} $entries {
    foreach edge {^ v} transition {rise fall} {
      foreach side {min max} {
        dict set found $clock_name $edge $side [get_property $entry arrival_${side}_$transition]
      }
    }
  }
  return $found
}

# worst setup and hold slack of the paths through an input
proc input_values {pin} {
  set values {}
  foreach side {max min} check {setup hold} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -path_delay $side -${transition}_through $pin -group_path_count 1] {
        if {[$end is_path_delay] || [$end is_unconstrained]} {
          continue
        }
        set value [ps [$end slack]]
        if {![dict exists $values $check] || $value < [dict get $values $check]} {
          dict set values $check $value
        }
      }
    }
  }
  return $values
}

# latest and earliest clock-to-output delay, from the launching edge at the level's clock entry to
# the first point outside the level. path points are read by their own methods, since their
# properties fail once a session has made about a thousand path ends
proc output_values {pin prefix arrivals} {
  set values {}
  foreach side {max min} check {late early} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -path_delay $side -${transition}_through $pin -group_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set points [$end points]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[lindex $points 0] tag] -> clock_name edge]} {
          continue
        }
        if {![dict exists $arrivals $clock_name]} {
          continue
        }
        set left ""
        if {$prefix eq ""} {
          set left [ps [[lindex $points end] arrival]]
        } else {
          set passed 0
          foreach point $points {
            if {[string first $prefix [get_full_name [$point pin]]] == 0} {
              set passed 1
            } elseif {$passed} {
              set left [ps [$point arrival]]
              break
            }
          }
        }
        if {$left eq ""} {
          continue
        }
        set value [expr {$left - [dict get $arrivals $clock_name $edge $side]}]
        if {![dict exists $values $check] || ($side eq "max" ? $value > [dict get $values $check] : $value < [dict get $values $check])} {
          dict set values $check $value
        }
      }
    }
  }
  return $values
}

# every pin of a level's groups, as level, group, check, pin and value in ps
proc measure {level groups instances} {
  set rows {}
  foreach instance $instances {
    set entries {}
    if {$instance eq ""} {
      set prefix ""
      foreach clock [all_clocks] {
        dict set entries [get_name $clock] [get_ports [get_name $clock]]
      }
    } else {
      set prefix $instance/
      foreach clock_pin [get_pins "$instance/core_clk $instance/fclk"] {
        set drivers [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output && is_hierarchical == 0"]
        if {[llength $drivers] != 1} {
          error "correlation: the net at [get_full_name $clock_pin] has [llength $drivers] drivers"
        }
        foreach clock [get_property $clock_pin clocks] {
          dict set entries [get_name $clock] [lindex $drivers 0]
        }
      }
    }
    set arrivals [entry_arrivals $entries]

    foreach group $groups {
      lassign $group name direction patterns
      if {$instance eq ""} {
        set pins [get_ports -filter "direction == $direction" $patterns]
      } else {
        set pins [get_pins -filter "direction == $direction" [lmap pattern $patterns { string cat $prefix $pattern }]]
      }
      if {![llength $pins]} {
        error "correlation: no $direction pin of $level matches $patterns"
      }
      foreach pin $pins {
        if {$direction eq "input"} {
          set values [input_values $pin]
        } else {
          set values [output_values $pin $prefix $arrivals]
        }
        dict for {check value} $values {
          lappend rows [list $level $name $check [get_full_name $pin] [format %.2f $value]]
        }
      }
    }
  }
  return $rows
}

set rows {}
if {$view in {flat partition}} {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]]
  lappend rows {*}[measure $partition_master $partition_groups $partitions]
}
if {$view in {flat top}} {
  lappend rows {*}[measure $top $top_groups [list ""]]
}
set output [open $results/${view}_$corner_name.tsv w]
foreach row $rows {
  puts $output [join $row \t]
}
close $output
puts "correlation: $view $kit_corner, [llength $rows] values"
if {$view eq "flat"} {
  exit 0
}

# comparison with flat timing, pin by pin
# a model is safe where its slack and its early delay are at most the flat ones and its late delay at
# least the flat one. each group shows the pin where the model is least safe
set level [expr {$view eq "top" ? $top : $partition_master}]
set flat {}
set source [open $results/flat_$corner_name.tsv]
foreach line [split [string trim [read $source]] \n] {
  lassign [split $line \t] row_level group check pin value
  if {$row_level eq $level} {
    dict set flat $group $check $pin $value
  }
}
close $source
set model {}
foreach row $rows {
  lassign $row row_level group check pin value
  dict set model $group $check $pin $value
}

# A Liberty model holds one lumped capacitance a pin and interpolates its tables, which left the top's
# model up to 3.9 ps on the unsafe side of flat timing, on the hold of an AXI input. The integration
# notes give this margin for every path through a model, so a model fails only beyond it.
set model_margin 5.0

set faults {}
set table [open $results/${level}_$corner_name.txt w]
set header [format "%-12s %-6s %-6s %10s %10s %12s  %-10s %s" group corner check "flat ps" "model ps" "model-flat" optimistic pin]
puts $table $header
puts "correlation: $header"
foreach group [lmap entry [expr {$view eq "top" ? $top_groups : $partition_groups}] { lindex $entry 0 }] {
  if {![dict exists $flat $group]} {
    error "correlation: flat timing has no value in $level $group"
  }
  dict for {check pins} [dict get $flat $group] {
    set worst ""
    dict for {pin flat_value} $pins {
      if {![dict exists $model $group $check $pin]} {
        lappend faults "$pin has no $check value in the model"
        continue
      }
      set model_value [dict get $model $group $check $pin]
      set excess [expr {$check eq "late" ? $flat_value - $model_value : $model_value - $flat_value}]
      if {$worst eq "" || $excess > [lindex $worst 0]} {
        set worst [list $excess $pin $flat_value $model_value]
      }
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst excess pin flat_value model_value
    # values are kept to 0.01 ps, and the table shows 0.1 ps
    set optimistic [expr {$excess > 0.05 ? "yes" : "no"}]
    if {$excess > $model_margin} {
      lappend faults [format "%s %s %.1f ps optimistic at %s" $group $check $excess $pin]
    }
    set line [format "%-12s %-6s %-6s %10.1f %10.1f %12.1f  %-10s %s" $group $kit_corner $check $flat_value $model_value \
      [expr {$model_value - $flat_value}] $optimistic $pin]
    puts $table $line
    puts "correlation: $line"
  }
}
close $table
if {[llength $faults]} {
  puts "correlation: FAIL $level $kit_corner: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "correlation: pass $level $kit_corner"
