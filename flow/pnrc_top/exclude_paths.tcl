source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl

# the exclusion's new paths, one corner a session: setup at the slow corner, hold at the fast one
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
read_spef $layout_dir/final.spef
foreach partition [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]] {
  read_spef -path $partition $partition_build/final.spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

set herald [get_pins -hierarchical {u_bin_tracker.herald_word*/D}]
if {[llength $herald] != 24} {
  error "paths: [llength $herald] herald register inputs, not 24"
}
set delay [expr {$kit_corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]

proc register_clock {pattern} {
  set pins [get_pins -quiet "$pattern/CLK"]
  if {[llength $pins] != 1} {
    error "paths: [llength $pins] clock pins match $pattern"
  }
  return $pins
}

proc worst {from to} {
  global delay
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "paths: no path from [get_full_name $from]"
  }
  set path [lindex $paths 0]
  list [format %.1f [expr {[get_property $path slack] * 1.0}]] [get_full_name [get_property $path endpoint]]
}

set missed 0
set stream [open $::env(PATH_TABLE) w]
puts $stream [join {corner check channel from to slack_ps} \t]
for {set k 0} {$k < 4} {incr k} {
  set sources [list \
    overflow "u_core_registers.sticky\\\[$k\\\]*" \
    underflow "u_core_registers.sticky\\\[[expr {4 + $k}]\\\]*" \
    frame_sticky "u_core_registers.sticky\\\[[expr {8 + $k}]\\\]*" \
    frame_status "frame_error\\\[$k\\\]*" \
    mask "u_core_registers.herald_mask\\\[$k\\\]*" \
    locked "u_frame_phase.locked*"]
  foreach {label pattern} $sources {
    lassign [worst [register_clock $pattern] $herald] slack endpoint
    puts "paths: $check $kit_corner channel $k $label to $endpoint: $slack ps"
    puts $stream [join [list $kit_corner $check $k $label $endpoint $slack] \t]
    if {$slack < 0} {
      incr missed
    }
  }

  # the counted frame error into its sticky bit
  set sticky [get_pins "u_core_registers.sticky\\\[[expr {8 + $k}]\\\]*/D"]
  lassign [worst [register_clock "frame_error\\\[$k\\\]*"] $sticky] slack endpoint
  puts "paths: $check $kit_corner channel $k frame_status to $endpoint: $slack ps"
  puts $stream [join [list $kit_corner $check $k frame_status $endpoint $slack] \t]
  if {$slack < 0} {
    incr missed
  }
}
close $stream
if {$missed} {
  error "paths: $missed of the exclusion's paths miss $check at $kit_corner"
}
