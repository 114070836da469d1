source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl
set constraints $::env(CONSTRAINTS)
set faults {}

# nothing sourced, no environment read
set stream [open $constraints]
set text [read $stream]
close $stream
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[\s\[;\{])source\s} $line]} {
    lappend faults "line $number sources a file"
  }
  if {[regexp {env\(|\$env\M|getenv} $line]} {
    lappend faults "line $number reads the environment"
  }
}

# read back on the final netlist, the partitions and SRAMs by their slow models
source flow/libraries.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)
read_verilog $layout_dir/final.v
link_design $top

set status [catch {
  with_output_to_variable constraint_log {
    read_sdc $constraints
  }
} message]
if {$status} {
  lappend faults "read_sdc stops: $message"
} else {
  puts -nonewline $constraint_log
  foreach line [regexp -all -inline -line -nocase {^.*(?:warning|error|not found).*$} $constraint_log] {
    lappend faults "read_sdc: [string trim $line]"
  }
}

# every endpoint constrained and every register clocked by what was read
# A level changed in metal lists each spare's output nets too, and marks the used spares.
proc pin_nets {field name} {
  set nets {}
  if {$field ne "-"} {
    foreach entry [split $field " "] {
      if {![regexp {^([^=]+)=(.+)$} $entry -> pin net] || [dict exists $nets $pin]} {
        error "sdc: pin $entry of $name in $::env(SPARES) not understood"
      }
      dict set nets $pin $net
    }
  }
  return $nets
}

set spares {}
set marked 0
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
  set stream [open $::env(SPARES)]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set columns {instance cell cluster x_um y_um orientation inputs}
  set marked [expr {[lindex $lines 1] eq [join [concat $columns output use] \t]}]
  if {![string match #* [lindex $lines 0]] || (!$marked && [lindex $lines 1] ne [join $columns \t])} {
    error "sdc: $::env(SPARES) is not a spare list"
  }
  foreach line [lrange $lines 2 end] {
    set fields [split $line \t]
    if {[llength $fields] != ($marked ? 9 : 7) || [dict exists $spares [lindex $fields 0]]} {
      error "sdc: row of $::env(SPARES) not understood: $line"
    }
    lassign $fields name cell cluster
    set row [dict create cell $cell cluster $cluster inputs [pin_nets [lindex $fields 6] $name] outputs {} use spare]
    if {$marked} {
      dict set row outputs [pin_nets [lindex $fields 7] $name]
      dict set row use [lindex $fields 8]
      if {[lindex $fields 8] ni {spare used}} {
        error "sdc: use [lindex $fields 8] of $name in $::env(SPARES) is neither spare nor used"
      }
    }
    dict set spares $name $row
  }
  if {![dict size $spares]} {
    error "sdc: $::env(SPARES) lists no spares"
  }
}

# A listed spare register is unclocked and its D, SI and SE are endpoints without a clock. Such a
# line is accepted only when D, SI, SE and CLK are on the listed tie net of the register's own
# cluster, driven by that cluster's tie-low cell alone, and QN is open.
proc spare_fault {name} {
  global spares
  set tie_cell TIELOx1_ASAP7_75t_R
  if {![dict exists $spares $name] || ![regexp {^SDF[HL]x} [dict get $spares $name cell]]} {
    return "not a listed spare register"
  }
  if {[dict get $spares $name use] eq "used"} {
    return "a spare register marked used, which must be clocked and constrained"
  }
  set instance [get_cells -quiet $name]
  if {![llength $instance]} {
    return "not in the netlist"
  }
  set cell [get_property $instance ref_name]
  if {$cell ne [dict get $spares $name cell]} {
    return "a $cell, listed as a [dict get $spares $name cell]"
  }
  set cluster [dict get $spares $name cluster]
  foreach pin {CLK D SE SI} {
    if {![dict exists $spares $name inputs $pin]} {
      return "the list names no net for $pin"
    }
    set listed [dict get $spares $name inputs $pin]
    # an open pin gives the net NULL
    set net [get_nets -quiet -of_objects [get_pins -quiet $name/$pin]]
    if {$net in {"" NULL}} {
      return "$pin is on no net, the list names $listed"
    }
    if {[get_full_name $net] ne $listed} {
      return "$pin is on [get_full_name $net], the list names $listed"
    }
    if {![string match spare_${cluster}_* $listed]} {
      return "$pin is on $listed, which is no net of cluster $cluster"
    }
    set drivers [lmap port [get_ports -quiet -of_objects $net] { get_full_name $port }]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output || direction == bidirect"] {
      lappend drivers [get_full_name $driver]
    }
    set tie [file dirname [lindex $drivers 0]]
    if {[llength $drivers] != 1 || [file tail [lindex $drivers 0]] ne "L" || ![dict exists $spares $tie]
        || [dict get $spares $tie cluster] ne $cluster || ![llength [get_cells -quiet $tie]]
        || [get_property [get_cells $tie] ref_name] ne $tie_cell} {
      set found [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]
      return "$pin net $listed is driven by $found, not by the L pin of a listed $tie_cell of cluster $cluster alone"
    }
  }
  set output [get_nets -quiet -of_objects [get_pins -quiet $name/QN]]
  if {$output ni {"" NULL}} {
    return "QN is on [get_full_name $output], not open"
  }
  return ""
}

if {!$status && ![dict size $spares] && ![check_setup -unconstrained_endpoints -no_clock -verbose]} {
  lappend faults "unconstrained endpoints or unclocked registers"
}
if {!$status && [dict size $spares]} {
  with_output_to_variable setup_log {
    check_setup -unconstrained_endpoints -no_clock -verbose
  }
  puts -nonewline $setup_log
  set accepted 0
  set heading ""
  set judged {}
  set counted {}
  set listed {}
  set headings {^Warning: There (?:are|is) ([0-9]+) (unclocked register/latch pin|unconstrained endpoint)s?\.$}
  foreach line [split [string trimright $setup_log \n] \n] {
    # the tool's own messages, tagged in brackets, are no findings of check_setup and pass as before
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      continue
    }
    if {[regexp $headings $line -> count heading]} {
      dict set counted $heading $count
      dict set listed $heading 0
      continue
    }
    if {$heading ne "" && [regexp {^\s+(\S+)/([A-Z]+)$} $line -> name pin]} {
      dict incr listed $heading
      set allowed [expr {$heading eq "unclocked register/latch pin" ? {CLK} : {D SI SE}}]
      if {![dict exists $judged $name]} {
        dict set judged $name [spare_fault $name]
      }
      set reason [dict get $judged $name]
      if {$pin in $allowed && $reason eq ""} {
        incr accepted
        continue
      }
      if {$reason eq ""} {
        set reason "pin $pin of a spare register"
      }
      lappend faults "check_setup: $name/$pin is an $heading, $reason"
      continue
    }
    lappend faults "check_setup: [string trim $line]"
  }
  dict for {heading count} $counted {
    if {[dict get $listed $heading] != $count} {
      lappend faults "check_setup: $count pins counted as ${heading}s, [dict get $listed $heading] listed"
    }
  }
  puts "sdc: $accepted lines of check_setup name pins of listed spare registers and are accepted"
}

# a used spare passes only on the nets that the list gives
if {$marked} {
  set used 0
  dict for {name row} $spares {
    if {[dict get $row use] ne "used"} {
      continue
    }
    set instance [get_cells -quiet $name]
    if {![llength $instance]} {
      lappend faults "used spare $name is not in the netlist"
      continue
    }
    if {[get_property $instance ref_name] ne [dict get $row cell]} {
      lappend faults "used spare $name is a [get_property $instance ref_name], listed as a [dict get $row cell]"
      continue
    }
    set listed [dict merge [dict get $row inputs] [dict get $row outputs]]
    set wrong {}
    foreach pin [get_pins -of_objects $instance] {
      set pin_name [file tail [get_full_name $pin]]
      set net [get_nets -quiet -of_objects $pin]
      set found [expr {$net in {"" NULL} ? "no net" : [get_full_name $net]}]
      set named [expr {[dict exists $listed $pin_name] ? [dict get $listed $pin_name] : "no net"}]
      if {$found ne $named} {
        lappend wrong "$pin_name is on $found, the list names $named"
      }
      dict unset listed $pin_name
    }
    foreach pin [dict keys $listed] {
      lappend wrong "the list names pin $pin, which [dict get $row cell] lacks"
    }
    if {[llength $wrong]} {
      lappend faults "used spare $name: [join $wrong {, }]"
    } else {
      incr used
    }
  }
  puts "sdc: $used used spares on the nets that the list gives"
}

# Written again, the constraints as read must give back the file, line for line, so that none was
# dropped. The driving cell's library name is left out of the comparison, since the file has none.
proc constraint_lines {text} {
  set lines {}
  foreach line [split $text \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    lappend lines $line
  }
  return $lines
}
if {!$status} {
  set rewritten $::env(REREAD)
  write_sdc -digits 4 $rewritten
  set stream [open $rewritten]
  set again [constraint_lines [read $stream]]
  close $stream
  set original [constraint_lines $text]
  if {$again ne $original} {
    set index 0
    while {[lindex $again $index] eq [lindex $original $index]} {
      incr index
    }
    lappend faults "read back, line [expr {$index + 1}] of the constraints is \"[lindex $original $index]\" but comes back as \"[lindex $again $index]\""
  }
}

set clocks [llength [all_clocks]]
puts "sdc: $constraints, [llength [split [string trimright $text \n] \n]] lines, $clocks clocks"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "sdc: $fault"
  }
  puts "sdc: FAIL $constraints: [llength $faults] faults"
  exit 1
}
puts "sdc: pass $constraints"
