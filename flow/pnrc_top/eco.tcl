set timing_corners {slow SS fast FF}
source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_top/settings.tcl
source flow/pnrc_top/timing_views.tcl
set_thread_count $::env(THREADS)

read_db $build/routed.odb
set ::clock_tree_built 1
source flow/pnrc_top/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# routed timing
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $build/routed.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min

# each net as its pins and their places, to find the nets that an edit touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

source flow/pnrc_top/scan_repeaters.tcl

# repair
# Only the ends that miss the margin get hold cells, so that the patch stays small. Design repair
# is left out, since on the extracted routes it buffered over a thousand nets that cross the
# partitions and cost the histogram and memory paths 180 ps.
remove_fillers
set before [net_pins]
global_route -start_incremental
set_dont_use $repair_dont_use
repair_timing -setup -setup_margin $setup_margin
# A grade that trades slack for area gives what the margin leaves back, and repairs again any end
# that the trade took under the margin. The buffer trees of the held test pins carry no slew and are
# kept out of the trade, which took the test_mode tree down to slews of 2.1 ns.
if {$top_recover_power > 0} {
  set test_tree {}
  set nets [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend test_tree $inst
        $inst setDoNotTouch 1
        lappend nets [[lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet]
      }
    }
  }
  repair_timing -recover_power $top_recover_power -setup_margin $top_recover_margin
  repair_timing -setup -setup_margin $setup_margin
  foreach inst $test_tree {
    $inst setDoNotTouch 0
  }
  puts "eco: [llength $test_tree] cells of the test pins' trees kept out of the trade"
}
unset_case_analysis [get_ports {scan_en test_mode}]

# test_mode on the extracted routes
# A grade that cuts the test_mode net in the clock stage checks that tree's slews here again, on the
# extracted wires: one of its 100 um lengths reached 377 ps at sign-off. Each buffer of the tree
# whose loads see more than 120 ps, well under the limit of 320 ps since the ECO route of the
# touched nets follows, is made one size larger, and nothing else changes.
if {$clock_max_wire_length > 0} {
  set limit 120.0
  set sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set upsized 0
  set nets [list [[$block findBTerm test_mode] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    set index [expr {$driver eq "" ? -1 : [lsearch -exact $sizes [[$driver getMaster] getName]]}]
    if {$worst > $limit && $index >= 0 && $index % 5 < 4} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr upsized
    }
  }
  puts "eco: $upsized buffers of the test_mode tree made one size larger"
}
unset_dont_use $repair_dont_use
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
source flow/pnrc_top/read_constraints.tcl
detailed_placement
set after [net_pins]
set touched 0
dict for {name ends} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $ends} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets touched"
global_route -end_incremental

# detailed route of the touched nets
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/eco_drc.rpt
check_wiring
check_antennas

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
source flow/check_supplies.tcl

# the repaired layout is final, or the spare stage's start where the grade places its spares here
write_db $build/$top_repair_layout.odb
write_def $build/$top_repair_layout.def
write_verilog $build/$top_repair_layout.v
