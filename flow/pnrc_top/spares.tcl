source flow/pnrc_top/settings.tcl
source flow/libraries.tcl
source flow/spares.tcl
set_thread_count $::env(THREADS)

# the herald mask ECO's final layout, read from its DEF for the routing session
set start build/pnrc_top_mask/final.def
set out build/pnrc_top_spare
if {[info exists ::env(SPARE_START)]} {
  set start $::env(SPARE_START)
  set out $::env(SPARE_OUT)
}
if {$spares_designed_in} {
  read_db $build/clock.odb
} else {
  read_physical_views
  read_lef $platform/lef/$histogram_master.lef
  read_lef $platform/lef/$boundary_master.lef
  read_lef $platform/lef/$template_master.lef
  read_lef $layout_views_dir/$partition_master.lef
  read_def $start
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# keep-outs
# every wire of the lanes and their clocks, with a halo
set lane_ports [lsearch -all -inline -regexp [lmap term [$block getBTerms] { $term getName }] {^(adc[0-9]_(data\[[0-9]+\]|frame)|fclk[0-9])$}]
set lane_nets [follow_buffers [lmap port $lane_ports { [$block findBTerm $port] getNet }]]
set halo [expr {round($spare_net_halo * $dbu)}]
set forbidden [wire_boxes $lane_nets $halo]
puts "spares: [llength $lane_ports] lane pins and [llength $lane_nets] lane nets kept clear"

# registers to cover
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst
  }
}
set standard_cells [standard_cells]
puts "spares: [llength $registers] registers, $standard_cells standard cells"

spare_rows_init $forbidden
m2_index_init
set reach [expr {round($spare_search * $dbu)}]
set cover [expr {$spare_cover * $dbu}]

# the region of a register's group, or none
proc region_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return ""
  }
  [$group getRegion] getName
}

# a cluster for each unit
# A unit with registers in a placement region gets its cluster in the region that holds most of
# them, and joins that region's group. The aim is the unit's register nearest their middle, so that
# the cluster stands among them and not over a macro.
dict for {unit pattern} $spare_units {
  set members {}
  foreach register $registers {
    if {[regexp $pattern [$register getName]]} {
      dict lappend members [region_of $register] $register
    }
  }
  if {![dict size $members]} {
    error "spares: no registers of unit $unit"
  }
  set region ""
  set most 0
  dict for {name list} $members {
    if {$name ne "" && [llength $list] > $most} {
      set region $name
      set most [llength $list]
    }
  }
  set aimed [dict get $members $region]
  set x 0.0
  set y 0.0
  foreach register $aimed {
    lassign [inst_center $register] cx cy
    set x [expr {$x + $cx / [llength $aimed]}]
    set y [expr {$y + $cy / [llength $aimed]}]
  }
  set order [lsort -real -index 0 [lmap register $aimed {
    lassign [inst_center $register] cx cy
    list [expr {hypot($cx - $x, $cy - $y)}] $register
  }]]
  set placed 0
  foreach entry $order {
    set register [lindex $entry 1]
    if {[add_cluster $unit {*}[inst_center $register] $region $reach]} {
      puts "spares: unit $unit, [llength [join [dict values $members]]] registers, [llength $aimed] of them [expr {$region eq "" ? "outside the regions" : "in region $region"}], cluster at [$register getName]"
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "spares: no cluster of unit $unit fits among its registers"
  }
}

# cover and least share
set missed [cover_registers $registers $cover $reach region_of]
least_share $registers $spare_least_share $standard_cells $reach region_of

# spares placed with the design are routed with it, so the stage ends with the clusters in place
if {$spares_designed_in} {
  set removed 0
  write_db $build/spared.odb
  write_def $build/spared.def
} else {
  set removed [spare_finish $out $routing_layers $fill_cells]
}
puts "spares: [llength $missed] registers without a cluster within $spare_cover um"
puts [format "spares: %d clusters, %d cells (%d tie cells), %.2f%% of %d standard cells, %d fill cells taken out" \
  [llength $spare_clusters] [llength $spare_cells] [expr {2 * [llength $spare_clusters]}] \
  [expr {100.0 * [llength $spare_cells] / $standard_cells}] $standard_cells $removed]
