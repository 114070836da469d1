source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl
set timing_corners {slow SS typical TT fast FF}
source flow/libraries.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)

read_db $layout_dir/final.odb
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $layout_dir/final.spef
}

# The port delays count from the register nearest the mean clock arrival at all three corners, and
# the written file names that register as its reference pin. The test pins keep their case analysis
# in both modes.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func scan}} {
  error "sdc: no mode $mode, only func and scan"
}
set output $::env(OUTPUT)
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
source flow/pnrc_top/read_constraints.tcl
write_sdc -digits 4 $output

# Each SRAM derate is written once for every corner's copy of the SRAM library, so repeated commands
# are dropped. A command may run over several lines, each but the last ending in a backslash. The
# driving cell loses its library name, which is that of the slow corner, so that a session holding
# another corner alone still finds the cell.
set stream [open $output]
set lines [split [read -nonewline $stream] \n]
close $stream
set commands {}
set command {}
foreach line $lines {
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  lappend command $line
  if {![string match {*\\} $line]} {
    lappend commands [join $command \n]
    set command {}
  }
}
set kept {}
set seen {}
foreach command $commands {
  if {![string match #* $command]} {
    if {[dict exists $seen $command]} {
      continue
    }
    dict set seen $command 1
  }
  lappend kept $command
}
set stream [open $output w]
puts $stream [join $kept \n]
close $stream
puts "sdc: mode $mode, [llength $kept] commands and comments in $output"
