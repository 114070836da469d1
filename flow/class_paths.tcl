source flow/libraries.tcl
source flow/queries.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl
if {$level eq "pnrc_top"} {
  source flow/pnrc_top/timing_views.tcl
}
set_thread_count $::env(THREADS)

read_db $build/$::env(STAGE).odb
# after the tree, the port budgets count from the registers' mean clock arrival
if {$::env(STAGE) ne "placed"} {
  set ::clock_tree_built 1
}
if {$level eq "pnrc_top"} {
  source flow/pnrc_top/read_constraints.tcl
} else {
  source flow/read_constraints.tcl
}
source $platform/setRC.tcl
if {$::env(STAGE) ne "placed"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# class of a path
# Top paths are sorted by what they touch first: ports, the partitions (through their models),
# the SRAMs, the ctl_clk handshake, then the unit of the endpoint. Partition paths go by the unit of
# the endpoint, or of the startpoint where the endpoint is a port.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_channel\[[0-9]+\]\.[^.]+)} $name -> unit]} {
    return [regsub {\[[0-9]+\]} $unit {[*]}]
  }
  if {[string first . $name] < 0 && [string first / $name] < 0} {
    return "port registers"
  }
  if {[string first . $name] < 0} {
    return "port registers"
  }
  return [regsub {[0-9]+$} [lindex [split $name ./] 0] {*}]
}

proc path_class {level start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_property $start is_port] ? $start_name : ""}]
  set end_port [expr {[get_property $end is_port] ? $end_name : ""}]
  if {$level eq "pnrc_chan"} {
    if {$end_port ne ""} {
      return "output [regsub {\[[0-9]+\]$} $end_port {*}]"
    }
    if {$start_port ne ""} {
      return "input [regsub {\[[0-9]+\]$} $start_port {*}]"
    }
    return [unit_of $end_name]
  }
  if {[string match herald_word* $end_port]} {
    return "herald output"
  }
  if {$start_port eq "pump_marker"} {
    return "marker input"
  }
  if {$end_port ne "" || $start_port ne ""} {
    set port [expr {$end_port ne "" ? $end_port : $start_port}]
    return "port [regsub {[0-9]*(_data)?\[[0-9]+\]$|[0-9]+_frame$} $port {*}]"
  }
  foreach {pin side} [list $start from $end to] {
    set inst_name [lindex [split [get_full_name $pin] /] 0]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq "pnrc_chan"} {
      return "partition crossing $side"
    }
  }
  foreach {pin side} [list $start from $end to] {
    set inst_name [lindex [split [get_full_name $pin] /] 0]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL" && [string match fakeram* [[$inst getMaster] getName]]} {
      return "SRAM $side"
    }
  }
  if {[string match u_handshake* $start_name] || [string match u_handshake* $end_name]} {
    return "ctl_clk handshake"
  }
  return [unit_of $end_name]
}

# worst setup path of each class, and the number of failing endpoints
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
  set class [path_class $level [get_property $path startpoint] [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {$slack < 0} {
    dict incr failing $class
  }
}

set table [open $::env(TABLE) w]
puts $table "class\tworst_slack_ps\tfailing_endpoints\tstartpoint\tendpoint"
foreach entry [lsort -real -index 1 [lmap {class value} $worst { list $class [lindex $value 0] }]] {
  set class [lindex $entry 0]
  lassign [dict get $worst $class] slack start end
  set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts $table [format "%s\t%.1f\t%d\t%s\t%s" $class $slack $count $start $end]
  puts [format "class: %-32s %8.1f ps %5d failing  %s -> %s" $class $slack $count $start $end]
}
close $table
