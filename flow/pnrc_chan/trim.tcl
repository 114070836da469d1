# trim to the tops' references
# The frozen tops were balanced to the partition's reference models and lane table, and a new layout
# moves the core_clk insertion and the lane's capture times by a few ps. On the routed layout, with
# its own extraction, the core_clk root takes the grade's cell, the fclk tree's
# buffers are resized so that the capture registers keep the slacks of the lane table, and a lane
# bit still off the table gets another of the delay cells that fit its slot.
set reference_views $partition_layout_views
set tree_cells {BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set lane_trim_cells {
  HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
}
# bits within this of the table keep their cell, so that a trim changes no more than it must
set lane_trim_keep 3.0

# worst change of the slacks of a lane bit's capture registers against the table, in ps
proc lane_error {pins references} {
  lindex [lane_errors $pins $references] 0
}

# the worst change and the sum of the squared changes
proc lane_errors {pins references} {
  set worst 0.0
  set squares 0.0
  foreach pin $pins {
    foreach scene {slow fast} {
      foreach {kind column} {max 0 min 1} {
        sta::redirect_string_begin
        report_checks -to [get_pins $pin] -path_delay $kind -corner $scene -digits 2
        set text [sta::redirect_string_end]
        if {![regexp {(-?[0-9.]+) +slack \((MET|VIOLATED)\)} $text -> slack]} {
          error "trim: no $kind check at $pin in $scene"
        }
        set reference [dict get $references [string map {\\ {}} [file dirname $pin]] $scene]
        set error [expr {$slack - [lindex $reference $column]}]
        set squares [expr {$squares + $error * $error}]
        if {abs($error) > abs($worst)} {
          set worst $error
        }
      }
    }
  }
  list $worst $squares
}

# core_clk root
# the driving cell of the constraints stands in the insertion that the session measures but not in
# the models, so the root's cell is a grade setting, set from the models' comparison (make
# chan-insertion-check)
if {$core_clock_root_cell ne ""} {
  set root ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "trim: no root buffer on core_clk"
  }
  replace_cell [get_cells [$root getName]] $core_clock_root_cell
  puts "trim: core_clk root [$root getName] to $core_clock_root_cell"
}

# lane bits
set source [open $reference_views/pnrc_chan_lanes.tsv]
set lane_references {}
foreach line [lrange [split [string trim [read $source]] \n] 1 end] {
  lassign [split $line \t] port register corner insertion data difference setup hold
  dict set lane_references $register $corner [list $setup $hold]
}
close $source
set capture_pins {}
foreach port [get_ports {adc_data[*] adc_frame}] {
  lappend capture_pins {*}[lmap inst [capture_registers [[$block findBTerm [get_name $port]] getNet]] { string cat [$inst getName] /D }]
}

# fclk tree
# the buffers between the fclk pin and the capture registers are resized one at a time, each time
# the change that brings the registers' slacks nearest the table, while one still helps
set tree {}
foreach pin $capture_pins {
  set net [[[$block findInst [file dirname [string map {\\ {}} $pin]]] findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[lsearch -exact $tree [$driver getName]] < 0} {
      lappend tree [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
lassign [lane_errors $capture_pins $lane_references] worst squares
puts [format "trim: fclk tree of %d buffers, %+.1f ps from the lane table at worst, %.0f ps2 in all" [llength $tree] $worst $squares]
for {set round 0} {$round < 12 && abs($worst) > $lane_trim_keep} {incr round} {
  set choice ""
  set best $squares
  foreach name $tree {
    set start_cell [[[$block findInst $name] getMaster] getName]
    foreach cell $tree_cells {
      if {$cell eq $start_cell} {
        continue
      }
      replace_cell [get_cells $name] $cell
      lassign [lane_errors $capture_pins $lane_references] trial_worst trial
      if {$trial < 0.97 * $best} {
        set best $trial
        set choice [list $name $cell $trial_worst]
      }
    }
    replace_cell [get_cells $name] $start_cell
  }
  if {$choice eq ""} {
    break
  }
  lassign $choice name cell worst
  set squares $best
  replace_cell [get_cells $name] $cell
  puts [format "trim: fclk buffer %s to %s, %+.1f ps at worst, %.0f ps2" $name $cell $worst $squares]
}

set trimmed 0
foreach port [sort_ports [get_ports {adc_data[*] adc_frame}]] {
  set net [[$block findBTerm $port] getNet]
  set delay ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^HB} [[[$iterm getInst] getMaster] getName]]} {
      set delay [[$iterm getInst] getName]
    }
  }
  if {$delay eq ""} {
    error "trim: no delay cell on $port"
  }
  set pins [lmap inst [capture_registers $net] { string cat [$inst getName] /D }]
  set start_cell [[[$block findInst $delay] getMaster] getName]
  set best [lane_error $pins $lane_references]
  if {abs($best) <= $lane_trim_keep} {
    continue
  }
  set best_cell $start_cell
  set start $best
  unset_dont_touch [get_cells $delay]
  foreach cell $lane_trim_cells {
    if {$cell eq $start_cell} {
      continue
    }
    replace_cell [get_cells $delay] $cell
    set trial [lane_error $pins $lane_references]
    if {abs($trial) < abs($best) - 0.5} {
      set best $trial
      set best_cell $cell
    }
  }
  replace_cell [get_cells $delay] $best_cell
  set_dont_touch [get_cells $delay]
  if {$best_cell ne $start_cell} {
    incr trimmed
  }
  puts [format "trim: %s %s %+.1f ps, %s %+.1f ps" $port $start_cell $start $best_cell $best]
}
puts "trim: $trimmed lane delay cells changed"
