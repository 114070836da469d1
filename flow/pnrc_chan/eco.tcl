source flow/pnrc_chan/settings.tcl
source flow/libraries.tcl
source flow/queries.tcl
set_thread_count $::env(THREADS)

read_db $build/routed.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# routed timing
foreach scene [dict keys $timing_corners] {
  read_spef -corner $scene $build/routed.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -violators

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

# repair
remove_fillers
set before [net_pins]
global_route -start_incremental
source flow/pnrc_chan/trim.tcl
repair_design
repair_timing -setup -setup_margin $setup_margin
# only the ends that miss the margin get hold cells, so that the patch stays small
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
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
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/eco_drc.rpt
check_wiring
check_antennas

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
source flow/check_supplies.tcl

# the repaired layout is the spare stage's start, or final where the spares were placed with the design
write_db $build/$chan_repair_layout.odb
write_def $build/$chan_repair_layout.def
write_verilog $build/$chan_repair_layout.v
