set top pnrc_chan
set timing_corners {slow SS fast FF}
source flow/libraries.tcl
set build build/$top$build_suffix
read_physical_views

set layout $build/final.def
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
}
read_def $layout
set spef $build/final.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $spef
}
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# register groups at the clock gates
# Setup at SS and hold at FF into and out of each group of registers that a gate serves, and of the
# free result registers that the gated fit results feed. A group that matches no register fails.
set groups {
  entries  {u_buffer.g_entry*.word*}
  window   {u_window.window\[*}
  products {u_fit.slope_high* u_fit.slope_low* u_fit.amplitude_high* u_fit.amplitude_low*}
  results  {u_fit.slope\[* u_fit.amplitude\[*}
  res      {res_*}
}

proc worst {kind corner args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $kind -corner $corner {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : [format %.1f $worst]}
}

set faults 0
dict for {group patterns} $groups {
  set registers {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[string match SDF* [get_property $cell ref_name]]} {
        lappend registers $cell
      }
    }
  }
    if {![llength $registers]} {
    puts "gated: FAIL no register matches $group"
    incr faults
    continue
  }
  set data [get_pins -of_objects $registers -filter "name == D"]
  set clocks [get_pins -of_objects $registers -filter "name == CLK"]
  set line [format "gated: %-8s %4d registers" $group [llength $registers]]
  append line " setup SS in [worst max slow -to $data] out [worst max slow -from $clocks]"
  append line " hold FF in [worst min fast -to $data] out [worst min fast -from $clocks]"
  puts $line
}
if {$faults} {
  exit 1
}
