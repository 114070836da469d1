source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl
source flow/queries.tcl

# One corner a session, as in the flat timing, because with several corners loaded the clock
# latencies mix.
set kit_corner [string toupper $::env(CORNER)]
set timing_corners [list flat $kit_corner]
source flow/libraries.tcl
set_thread_count $::env(THREADS)
foreach master [list $histogram_master $boundary_master $template_master] {
  read_liberty $lib_dir/$master.lib
}

read_verilog $partition_build/final.v
read_verilog $layout_dir/final.v
link_design $top
set block [ord::get_db_block]

read_spef $layout_dir/final.spef
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]]
foreach partition $partitions {
  read_spef -path $partition $partition_build/final.spef
}

# functional constraints behind the trees
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# delayed bit
# Only for showing the check fail: LANE_DELAY_PORT names one lane pin, and its port buffer gets
# LANE_DELAY_PS more delay on every edge.
if {[info exists ::env(LANE_DELAY_PORT)]} {
  set delayed_port $::env(LANE_DELAY_PORT)
  set extra $::env(LANE_DELAY_PS)
  set port_buffers {}
  foreach iterm [[[$block findBTerm $delayed_port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_buffers [$iterm getInst]
    }
  }
  if {[llength $port_buffers] != 1} {
    error "lane: $delayed_port drives [llength $port_buffers] cells, not one port buffer"
  }
  set buffer [[lindex $port_buffers 0] getName]
  set edge [get_timing_edges -from [get_pins $buffer/A] -to [get_pins $buffer/Y]]
  foreach kind {min max} {
    foreach transition {rise fall} {
      set delay [expr {[get_property $edge delay_${kind}_$transition] + $extra}]
      set_assigned_delay -cell -$kind -$transition -from [get_pins $buffer/A] -to [get_pins $buffer/Y] $delay
    }
  }
  puts [format "lane: %s delayed by %.1f ps at %s" $delayed_port $extra $buffer]
}

# limits of the specification
# Each lane has 32 data bits and a frame bit, each caught on both edges of its fclk.
set spread_limit 60.0
set insertion_limit 350.0
set lane_registers 66

# one timing check from a lane pin as {data insertion slack}, in ps
# Path points are in ps and the clock path's own arrivals in seconds. Both delays start at a pin of
# the block, after the drive that the constraints put on it.
proc check_times {port pin kind clock} {
  set name [string map {\\ {}} $pin]
  if {[catch {find_timing_paths -from [get_ports $port] -to [get_pins $pin] -path_delay $kind} ends] || [llength $ends] != 1} {
    error "no $kind check from $port to $name"
  }
  set end [lindex $ends 0]
  if {[get_name [get_property $end startpoint_clock]] ne $clock || [get_name [get_property $end endpoint_clock]] ne $clock} {
    error "$kind check from $port to $name is not timed on $clock alone"
  }
  set points [get_property $end points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set clock_path [$end target_clk_path]
  set insertion [expr {([$clock_path arrival] - [[$clock_path start_path] arrival]) * 1e12}]
  list $data $insertion [get_property $end slack]
}

set table [open $::env(LANE_TABLE) w]
puts $table [join {port register corner insertion_ps data_ps difference_ps setup_slack_ps hold_slack_ps} \t]
set faults {}
set clock_ports [sort_ports [get_ports fclk*]]
if {[llength $clock_ports] != [llength $partitions]} {
  lappend faults "[llength $clock_ports] fclk pins for [llength $partitions] partitions"
}
foreach clock_port $clock_ports {
  regexp {^fclk([0-9]+)$} $clock_port -> lane
  set partition u_chan$lane
  set differences {}
  set insertions {}
  set worst_setup 1e9
  set worst_hold 1e9
  set timed 0
  set lane_faults {}
  if {[catch {lmap item [get_property [get_pins $partition/fclk] clocks] { get_name $item }} partition_clocks]
      || $partition_clocks ne $clock_port} {
    lappend lane_faults "$partition/fclk does not carry $clock_port alone"
  }
  foreach port [sort_ports [get_ports "adc${lane}_data\[*\] adc${lane}_frame"]] {
    set registers [capture_registers [[$block findBTerm $port] getNet]]
    set falling 0
    foreach inst $registers {
      incr falling [is_falling $inst]
    }
    if {[llength $registers] != 2 || $falling != 1} {
      lappend lane_faults "$port reaches [llength $registers] capture registers with $falling on the falling edge, not one on each edge"
    }
    foreach inst $registers {
      set register [string map {\\ {}} [$inst getName]]
      if {![string match $partition/* $register]} {
        lappend lane_faults "$port reaches $register outside $partition"
        continue
      }
      set pin [$inst getName]/D
      if {[catch {
        lassign [check_times $port $pin max $clock_port] data_late insertion_early setup
        lassign [check_times $port $pin min $clock_port] data_early insertion_late hold
      } message]} {
        lappend lane_faults $message
        continue
      }
      # A register's insertion and data delay are the means of their early and late values, which
      # the derates set apart.
      set insertion [expr {($insertion_early + $insertion_late) / 2}]
      set data [expr {($data_early + $data_late) / 2}]
      set difference [expr {$data - $insertion}]
      lappend differences $difference
      lappend insertions $insertion_early $insertion_late
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      incr timed
      puts $table [join [list $port $register $kit_corner {*}[lmap value [list $insertion $data $difference $setup $hold] { format %.1f $value }]] \t]
    }
  }

  # lane summary
  if {$timed != $lane_registers} {
    lappend lane_faults "$timed capture registers timed, not $lane_registers"
  }
  if {$timed == 0} {
    puts "lane: adc$lane $kit_corner no capture register timed"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
    set insertion_low [tcl::mathfunc::min {*}$insertions]
    set insertion_high [tcl::mathfunc::max {*}$insertions]
    puts [format "lane: adc%d %s fclk%d insertion %.1f to %.1f ps, spread %.1f ps, worst setup %.1f ps, worst hold %.1f ps, %d registers" \
      $lane $kit_corner $lane $insertion_low $insertion_high $spread $worst_setup $worst_hold $timed]
    if {$spread > $spread_limit} {
      lappend lane_faults [format "spread %.1f ps over %.0f" $spread $spread_limit]
    }
    if {$insertion_high > $insertion_limit} {
      lappend lane_faults [format "fclk%d insertion %.1f ps over %.0f" $lane $insertion_high $insertion_limit]
    }
    if {$worst_setup <= 0} {
      lappend lane_faults [format "setup %.1f ps not positive" $worst_setup]
    }
    if {$worst_hold <= 0} {
      lappend lane_faults [format "hold %.1f ps not positive" $worst_hold]
    }
  }
  foreach fault $lane_faults {
    lappend faults "adc$lane $kit_corner $fault"
  }
}
close $table

if {[llength $faults]} {
  foreach fault $faults {
    puts "lane: FAIL $fault"
  }
  exit 1
}
puts "lane: pass $kit_corner"
