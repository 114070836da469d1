source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl

# One mode and one corner a session, as sign-off times them. The partitions enter as their own
# final netlist and extraction, so that paths run through them flat.
set mode $::env(SIGNOFF_MODE)
set kit_corner [string toupper $::env(CORNER)]
set timing_corners [list flat $kit_corner]
source flow/libraries.tcl
set_thread_count $::env(THREADS)
foreach master [list $histogram_master $boundary_master $template_master] {
  read_liberty $lib_dir/$master.lib
}

set top_netlist $layout_dir/final.v
set top_spef $layout_dir/final.spef
set partition_netlist $partition_build/final.v
set partition_spef $partition_build/final.spef
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
  if {[info exists ::env($name)]} {
    set [string tolower $name] $::env($name)
  }
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top

read_spef $top_spef
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]]
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# every loaded net annotated
# A driver without parasitics is timed as if its net had no wire, so a net with loads that the
# extraction missed fails the run. Drivers whose nets have no loads are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: the parasitic annotation report was not read"
}
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "flat: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $ports]} {
    lappend missing $name
  }
}
puts "flat: $unannotated unannotated drivers, [llength $missing] of them with loads, $partial partially annotated"
if {[llength $missing] || $partial} {
  error "flat: parasitics missing on [llength $missing] loaded nets (such as [lindex $missing 0]) and $partial partially"
}

set ::clock_tree_built 1
read_sdc constraints/$top.sdc

source flow/pnrc_top/partition_crossings.tcl

# slack
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]

# core_clk insertion and skew at every register of the top and the partitions
# A run that finds fewer registers than the four partitions' core chains hold has lost a partition.
set insertion_limit 595
set skew_limit 100
set least_registers [expr {4 * 2107}]
set arrivals {}
foreach pin [get_pins -hierarchical */* -filter "is_register_clock == 1"] {
  foreach item [get_property $pin clocks] {
    if {[get_name $item] eq "core_clk"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set skew [expr {$latest - $earliest}]

# paths at the SRAMs
# For each SRAM the worst path into its pins, out of its clock pin and into its clock gate's
# enable, and for each boundary SRAM the path from its own partition's res_valid to that enable.
# A missing gate is reported as such, so that a layout without SRAM gates can be read the same way.
proc worst_of {kind args} {
  set worst ""
  if {[catch {find_timing_paths -path_delay $kind {*}$args -group_path_count 1} ends]} {
    return "-"
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "-" : [format %.1f $worst]}
}

if {$mode eq "func"} {
  foreach cell [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { get_full_name $cell }]] {
    set inputs [get_pins $cell/* -filter "direction == input && name != clk"]
    set wrapper [lindex [split $cell .] 0]
    set enable [get_pins -quiet $wrapper.u_gate.u_icg/ENA]
    set line [format "flat: sram %s %s" $cell $kit_corner]
    foreach kind {max min} {
      append line " $kind in [worst_of $kind -to $inputs] out [worst_of $kind -from [get_pins $cell/clk]]"
      append line " gate [expr {[llength $enable] ? [worst_of $kind -to $enable] : {none}}]"
    }
    if {[regexp {^u_bnd([0-9])$} $wrapper -> channel] && [llength $enable]} {
      append line " res_valid [worst_of max -through [get_pins u_chan$channel/res_valid] -to $enable]"
    }
    puts $line
  }
}

# the north ports' paths: the herald registers to herald_word and pump_marker to its first registers
if {$mode eq "func"} {
  set herald [get_ports {herald_word[*]}]
  set marker [get_ports pump_marker]
  puts [format "flat: ports %s herald setup %s hold %s marker setup %s hold %s" $kit_corner \
    [worst_of max -to $herald] [worst_of min -to $herald] [worst_of max -from $marker] [worst_of min -from $marker]]
}

puts [format "flat: %s %s setup %.1f ps (total %.1f ps), hold %.1f ps, core_clk at %d registers from %.1f to %.1f ps, skew %.1f ps" \
  $mode $kit_corner $setup $setup_total $hold [llength $arrivals] $earliest $latest $skew]
set faults {}
if {$setup < 0} {
  lappend faults [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
  lappend faults [format "hold %.1f ps" $hold]
}
if {$mode eq "func" && $latest > $insertion_limit} {
  lappend faults [format "core_clk insertion %.1f ps over %.0f" $latest $insertion_limit]
}
if {$mode eq "func" && $skew > $skew_limit} {
  lappend faults [format "core_clk skew %.1f ps over %.0f" $skew $skew_limit]
}
if {[llength $arrivals] < $least_registers} {
  lappend faults "only [llength $arrivals] registers on core_clk"
}
if {[llength $faults]} {
  puts "flat: FAIL $mode $kit_corner: [join $faults {, }]"
  exit 1
}
puts "flat: pass $mode $kit_corner"
