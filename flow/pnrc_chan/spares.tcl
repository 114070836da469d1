source flow/pnrc_chan/settings.tcl
source flow/libraries.tcl
source flow/spares.tcl
set_thread_count $::env(THREADS)

# release 1.3's final layout, read from its DEF for the routing session
set start $build/base.def
set out $build
if {[info exists ::env(SPARE_START)]} {
  set start $::env(SPARE_START)
  set out $::env(SPARE_OUT)
}
if {$spares_designed_in} {
  read_db $build/clock.odb
} else {
  read_physical_views
  read_def $start
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# keep-outs
# the lane band across the whole core, and every wire of the fclk tree and the lane nets with a halo
set lane_top [expr {[$core yMin] + $spare_lane_rows * $row_height}]
set forbidden [list [list [$core xMin] [$core yMin] [$core xMax] $lane_top]]
set lane_ports [lsearch -all -inline -regexp [lmap term [$block getBTerms] { $term getName }] {^adc_(data\[[0-9]+\]|frame)$}]
set lane_nets [follow_buffers [lmap port $lane_ports { [$block findBTerm $port] getNet }]]
set fclk_nets [follow_buffers [list [[$block findBTerm fclk] getNet]]]
set halo [expr {round($spare_net_halo * $dbu)}]
lappend forbidden {*}[wire_boxes [concat $lane_nets $fclk_nets] $halo]
puts "spares: lane band below [expr {$lane_top / double($dbu)}] um, [llength $lane_ports] lane pins, [llength $lane_nets] lane nets and [llength $fclk_nets] fclk nets kept clear"

# registers to cover
set registers [clocked_registers [follow_buffers [list [[$block findBTerm core_clk] getNet]]]]
set standard_cells [standard_cells]
puts "spares: [llength $registers] core_clk registers, $standard_cells standard cells"

spare_rows_init $forbidden
m2_index_init
set reach [expr {round($spare_search * $dbu)}]
set cover [expr {$spare_cover * $dbu}]

# grid
lassign $spare_grid columns rows
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - $lane_top}]
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set name [format g%d%d $j $i]
    set x [expr {round([$core xMin] + ($i + 0.5) * $width / $columns)}]
    set y [expr {round($lane_top + ($j + 0.5) * $height / $rows)}]
    if {[cluster_near $name $x $y $registers [expr {2 * $reach}] $reach no_region] eq ""} {
      error "spares: grid cluster $name does not fit within [expr {3 * $spare_search}] um of its place"
    }
  }
}

# cover and least share
set missed [cover_registers $registers $cover $reach no_region]
least_share $registers $spare_least_share $standard_cells $reach no_region

# spares placed with the design are routed with it, so the stage ends with the clusters in place
if {$spares_designed_in} {
  set removed 0
  write_db $build/spared.odb
  write_def $build/spared.def
} else {
  set removed [spare_finish $out $signal_layers $fill_cells]
}
puts "spares: [llength $missed] registers without a cluster within $spare_cover um"
puts [format "spares: %d clusters, %d cells (%d tie cells), %.2f%% of %d standard cells, %d fill cells taken out" \
  [llength $spare_clusters] [llength $spare_cells] [expr {2 * [llength $spare_clusters]}] \
  [expr {100.0 * [llength $spare_cells] / $standard_cells}] $standard_cells $removed]
