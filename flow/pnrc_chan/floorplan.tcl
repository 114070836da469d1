source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_chan/settings.tcl
set_thread_count $::env(THREADS)

read_physical_views
read_verilog $build/synth.v
link_design $top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# expected placed area
# each flop adds the area of its scan twin, which the swap below puts in
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_area [expr {$scan_area + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set expected_area [expr {($cell_area + $scan_area) * $growth}]

# outline
# the width gives each of the lane's 34 pins a slot that holds its capture register and a tap. the
# height was derived at RTL freeze to make the core the expected area at the target utilization,
# and stays frozen, so later netlists only report the rows that they would need
set capture_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set slot_least [expr {[$capture_master getWidth] / double($dbu) + $slot_margin}]
set core_width [expr {ceil(34 * $slot_least / $width_step) * $width_step}]
set row_height 0.27
set needed_rows [expr {int(ceil($expected_area / $utilization / $core_width / $row_height))}]
set core_rows $frozen_rows
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan %.1f um2, expected %.1f um2 (%d rows), core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $cell_area $scan_area $expected_area $needed_rows $core_width $core_height $core_rows $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# south pins
# the lane pins follow bit order from west to east, with fclk in the middle so that its tree is
# symmetric. each pin gets a slot of equal width, in which its capture pair is placed
set lane_bits [sort_ports [get_ports {adc_data[*]}]]
set south_order [concat [lrange $lane_bits 0 15] fclk [lrange $lane_bits 16 end] adc_frame]
set slot_width [expr {$core_width / [llength $south_order]}]
set slot_x {}
foreach port $south_order {
  set x [expr {$core_margin + ([llength $slot_x] + 0.5) * $slot_width}]
  lappend slot_x $x
  place_pin -pin_name $port -layer $south_layer -location [list $x 0] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# north pins
# core_clk sits in the middle of the north edge, facing the top's trunk
set north [sort_ports [get_ports $north_ports]]
set north [lsearch -all -inline -not -exact $north core_clk]
set middle [expr {[llength $north] / 2}]
set north [concat [lrange $north 0 [expr {$middle - 1}]] core_clk [lrange $north $middle end]]
set pitch [expr {$core_width / [llength $north]}]
set index 0
foreach port $north {
  set x [expr {$core_margin + ($index + 0.5) * $pitch}]
  place_pin -pin_name $port -layer $north_layer -location [list $x $die_height] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  incr index
}

# east pins
set east [sort_ports [get_ports $east_ports]]
set pitch [expr {$core_height / [llength $east]}]
set index 0
foreach port $east {
  set y [expr {$die_height - $core_margin - ($index + 0.5) * $pitch}]
  place_pin -pin_name $port -layer $east_layer -location [list $die_width $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  incr index
}

set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports without a side, such as [lindex $unplaced 0]"
}

# keep-out
# the band above the capture rows has no rows, so the filter array stays clear of the lane's paths.
# the capture rows themselves are kept free of other cells in global placement only, since the
# legalizer may need their gaps
set capture_top [expr {$core_margin + $capture_rows * $row_height}]
set keep_out_top [expr {$capture_top + $keep_out_rows * $row_height}]
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  if {$y >= $capture_top - 0.001 && $y < $keep_out_top - 0.001} {
    odb::dbRow_destroy $row
  }
}
create_blockage -region [list $core_margin $core_margin [expr {$core_margin + $core_width}] $capture_top] -soft

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# scan flops
source flow/scan_swap.tcl

# capture rows
# the falling-edge register of each lane bit sits in the bottom row and the rising-edge one above it,
# both centered on the bit's pin, so that the 33 paths of a lane have the same length. a tap under a
# register moves to the nearer free gap beside it
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_left [expr {round($core_margin * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set capture_cells {}
foreach port $south_order x $slot_x {
  if {$port eq "fclk"} {
    continue
  }
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set register [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || ![is_scan_register $register]} {
      continue
    }
    set width [[$register getMaster] getWidth]
    set row [expr {[is_falling $register] ? 0 : 1}]
    set y [expr {$core_left + $row * $row_pitch}]
    set left [expr {round($x * $dbu) - $width / 2}]
    set left [expr {$core_left + (($left - $core_left) / $site_width) * $site_width}]
    $register setOrient [dict get $row_orient $y]
    $register setLocation $left $y
    $register setPlacementStatus FIRM
    lappend capture_cells $register
  }
}
puts "floorplan: [llength $capture_cells] capture registers placed"
if {[llength $capture_cells] != 66} {
  error "floorplan: expected 66 capture registers, found [llength $capture_cells]"
}

set spans {}
foreach register $capture_cells {
  set box [$register getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP" || ![dict exists $spans [$box yMin]]} {
    continue
  }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span from to
    if {[$box xMin] < $to && [$box xMax] > $from} {
      set tap_width [$box dx]
      set right $to
      set left [expr {$from - $tap_width}]
      set x [expr {[$box xMin] - $left < $right - [$box xMin] ? $left : $right}]
      if {$x < $core_left || $x + $tap_width > $core_left + round($core_width * $dbu)} {
        set x [expr {$x == $left ? $right : $left}]
      }
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus $status
    }
  }
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# m4 straps
# each strap lies over a rail of its own net and its stacked vias to M5. pdngen refuses the rail vias
# within about 0.6 um of a wide M4 strap that it draws itself, so the straps are added over the built
# grid, two adjacent rails of every pitch
set m4 [$tech findLayer M4]
set strap_half [expr {round($m4_width * $dbu / 2)}]
set strap_pitch [expr {round($m4_pitch / $row_height)}]
set strap_first [expr {round($m4_offset / $row_height)}]
set core_bottom [[$block getCoreArea] yMin]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
        lappend rails $box
      }
    }
  }
  set straps [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set index [expr {round(($y - $core_bottom) / double($row_pitch)) - $strap_first}]
    if {$index >= 0 && $index % $strap_pitch < 2} {
      odb::dbSBox_create $straps $m4 [$rail xMin] [expr {$y - $strap_half}] [$rail xMax] [expr {$y + $strap_half}] STRIPE
    }
  }
}

source flow/check_supplies.tcl
source flow/read_constraints.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/floorplan.odb
write_def $build/floorplan.def
