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
if {!$status && ![check_setup -unconstrained_endpoints -no_clock -verbose]} {
  lappend faults "unconstrained endpoints or unclocked registers"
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
