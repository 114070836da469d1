source flow/libraries.tcl
source flow/queries.tcl
source flow/pnrc_top/settings.tcl
set_thread_count $::env(THREADS)

read_physical_views
foreach master [list $histogram_master $boundary_master $template_master] {
  read_lef $platform/lef/$master.lef
}
read_lef $layout_views_dir/$partition_master.lef
source flow/pnrc_top/timing_views.tcl
read_verilog $build/synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc on_grid {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# blocks by query
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions $inst
  } elseif {[string match fakeram* $master]} {
    dict lappend srams $master $inst
  }
}
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 instances of $partition_master, found [llength $partitions]"
}

# lane order
# A partition's lane is the number of the fclk port that drives it.
set lanes {}
foreach inst $partitions {
  set net [[$inst findITerm fclk] getNet]
  set port [lindex [$net getBTerms] 0]
  if {$port eq "" || ![regexp {^fclk([0-9]+)$} [$port getName] -> lane]} {
    error "floorplan: [$inst getName] has no fclk port of its own"
  }
  lappend lanes [list $lane $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]

# SRAMs by channel
# The channel of a histogram or boundary SRAM is the number in its wrapper's name.
proc by_channel {insts} {
  set keyed {}
  foreach inst $insts {
    regexp {([0-9]+)[^0-9]*$} [lindex [split [$inst getName] .] 0] -> channel
    lappend keyed [list $channel $inst]
  }
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}
set histograms [by_channel [dict get $srams $histogram_master]]
set boundaries [by_channel [dict get $srams $boundary_master]]
set template [lindex [dict get $srams $template_master] 0]

# expected placed area of the top
# Each flop adds the area of its scan twin, which the swap below puts in.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match fakeram* [$master getName]]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set area [expr {$area + ([microns [[$db findMaster $twin] getWidth]] - [microns [$master getWidth]]) * [microns [$master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set expected_area [expr {$cell_area * $growth + $sram_area}]

# outline
# The core is as high as the tallest column, and higher where the area at
# the utilization or the width of the columns asks for more. The width follows from the aspect.
set partition_cell [$db findMaster $partition_master]
set partition_width [microns [$partition_cell getWidth]]
set partition_height [microns [$partition_cell getHeight]]
set histogram_width [microns [[$db findMaster $histogram_master] getWidth]]
set histogram_height [microns [[$db findMaster $histogram_master] getHeight]]
set boundary_width [microns [[$db findMaster $boundary_master] getWidth]]
set boundary_height [microns [[$db findMaster $boundary_master] getHeight]]
set template_width [microns [[$db findMaster $template_master] getWidth]]

set stack_height [expr {4 * $boundary_height + 3 * $macro_spacing + $halo}]
set lane_lift [expr {$lane_rows * $row_height}]
set tallest [expr {max($partition_height + $lane_lift, $stack_height, $histogram_height + $halo)}]
set least_rows [expr {int(ceil($tallest / $row_height))}]

set lane_count [llength $partitions]
set macro_halos [expr {2 * $side_halo}]
set least_width [expr {$west_rows + $template_width + $macro_halos \
  + $lane_count * ($partition_width + $engine_rows + $histogram_width + $macro_halos) \
  + $decision_rows + $boundary_width + $macro_halos}]
set margins [expr {2 * $core_margin}]
set column_rows [expr {int(ceil((($least_width + $margins) / $aspect - $margins) / $row_height))}]

set needed_area [expr {$lane_count * $partition_width * $partition_height + $expected_area / $utilization}]
set area_height [expr {(($aspect + 1) * $margins + sqrt(pow(($aspect + 1) * $margins, 2) - 4 * $aspect * ($margins * $margins - $needed_area))) / (2 * $aspect)}]
set area_rows [expr {int(ceil(($area_height - $margins) / $row_height))}]

set core_rows [expr {max($least_rows, $column_rows, $area_rows)}]
# a grade that drops into the released slot keeps the released core's rows
if {$top_rows ne ""} {
  set core_rows $top_rows
}
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + $margins}]
set core_width [expr {floor(($aspect * $die_height - $margins) / $x_grid + 1e-6) * $x_grid}]
set die_width [expr {$core_width + $margins}]
puts [format "floorplan: top cells %.1f um2 expected %.1f um2, SRAMs %.1f um2, partition %.3f x %.3f um" \
  $cell_area [expr {$cell_area * $growth}] $sram_area $partition_width $partition_height]
puts [format "floorplan: rows for the tallest column %d, for the columns' width %d, for the area %d" \
  $least_rows $column_rows $area_rows]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# columns
# From west to east: the template store with the AXI slave and register file to its west, then for
# each lane its partition, the histogram engine rows and the histogram SRAM with its pins facing
# them. The boundary column follows the second histogram SRAM, with the classifier and decision
# rows to its west, where its pins face. Width left over is shared equally by the strips of rows:
# one for each lane, the west strip and the decision strip.
set spare [expr {($core_width - $least_width) / ($lane_count + 2)}]
puts [format "floorplan: columns need %.2f um, each strip of rows gets %.2f um more" $least_width $spare]

set core_bottom [on_grid $core_margin $y_grid]
# the partitions stand on rows of their own, where each lane pin gets its port buffer and delay
set partition_bottom [on_grid [expr {$core_margin + $lane_lift}] $y_grid]

proc place_block {inst x y} {
  global x_grid
  set x [expr {round($x / $x_grid) * $x_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

set x [expr {$core_margin + $west_rows + $spare + $side_halo}]
place_block $template $x $core_bottom
set x [expr {$x + $template_width + $side_halo}]

foreach partition $partitions histogram $histograms {
  place_block $partition $x $partition_bottom
  set x [expr {$x + $partition_width + $engine_rows + $spare + $side_halo}]
  place_block $histogram $x $core_bottom
  set x [expr {$x + $histogram_width + $side_halo}]

  if {$partition eq [lindex $partitions 1]} {
    set x [expr {$x + $decision_rows + $spare + $side_halo}]
    set y $core_bottom
    set boundary_x $x
    foreach boundary $boundaries {
      place_block $boundary $x $y
      set y [on_grid [expr {$y + $boundary_height + $macro_spacing}] $y_grid]
    }
    set x [expr {$x + $boundary_width + $side_halo}]
  }
}

# halos and taps
# Rows keep a halo from the SRAMs. The partitions carry their own margin inside their outline, so
# the top's rows run up to their edges.
set margin [expr {round($halo * $dbu)}]
set side_margin [expr {round($side_halo * $dbu)}]
foreach inst [concat $histograms $boundaries [list $template]] {
  odb::dbBox_create $inst $side_margin 0 $side_margin $margin
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0 -halo_width_y 0

# channels
# A gap without rows may be no wider than the limit of the specification. The core is sampled on a
# grid, and the widest gap is the side of the largest square of samples that no row or block covers.
proc gaps {spans from to} {
  set open {}
  set reach $from
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} {
      lappend open [list $reach $low]
    }
    set reach [expr {max($reach, $high)}]
  }
  if {$to > $reach} {
    lappend open [list $reach $to]
  }
  return $open
}

set covers {}
foreach row [$block getRows] {
  lappend covers [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend covers [$inst getBBox]
  }
}
set core [$block getCoreArea]
set step [expr {round($channel_step * $dbu)}]
set columns [expr {[$core dx] / $step}]
set previous [lrepeat $columns 0]
set widest 0
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set spans [lmap box $covers { expr {[$box yMin] <= $y && [$box yMax] > $y ? [list [$box xMin] [$box xMax]] : [continue]} }]
  set current [lrepeat $columns 0]
  foreach gap [gaps $spans [$core xMin] [$core xMax]] {
    lassign $gap low high
    set first [expr {max(1, int(ceil(($low - [$core xMin] - $step / 2) / double($step))))}]
    for {set i $first} {$i < $columns && [$core xMin] + $step / 2 + $i * $step < $high} {incr i} {
      set side [expr {1 + min([lindex $previous $i], [lindex $previous $i-1], [lindex $current $i-1])}]
      lset current $i $side
      set widest [expr {max($widest, $side)}]
    }
  }
  set previous $current
}
set widest [expr {$widest * $channel_step}]
puts [format "floorplan: widest gap without rows about %.1f um" $widest]
if {$widest > $channel_limit} {
  error [format "floorplan: a gap without rows is about %.1f um wide, over %.1f um" $widest $channel_limit]
}

# south pins
# Each lane port lies straight below the partition pin that it drives, on the same layer.
set placed_ports 0
foreach partition $partitions {
  lassign [$partition getLocation] origin_x origin_y
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] > $origin_y} {
      continue
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port [[lindex [$net getBTerms] 0] getName]
    place_pin -pin_name $port -layer $edge_layer_south -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
    incr placed_ports
  }
}
puts "floorplan: $placed_ports lane ports under their partitions"

# scan pins beside their lanes
# A partition's chains enter and leave on the south edge just east of the partition, below its
# scan pins, so that no chain crosses the strip to the west edge. The lowest partition pin takes
# the pin nearest the partition, so that the routes down to the edge do not cross.
set scan_placed 0
foreach partition $partitions {
  set scan_terms {}
  foreach iterm [$partition getITerms] {
    if {![string match {scan_in*} [[$iterm getMTerm] getName]] && ![string match {scan_out*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    lappend scan_terms [list [expr {[$box yMin] + [$box yMax]}] $iterm]
  }
  set x [expr {[microns [[$partition getBBox] xMax]] + $scan_pin_offset}]
  foreach entry [lsort -integer -index 0 $scan_terms] {
    set net [[lindex $entry 1] getNet]
    set port [[lindex [$net getBTerms] 0] getName]
    place_pin -pin_name $port -layer $edge_layer_south -location [list $x [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
    set x [expr {$x + $scan_pin_pitch}]
    incr scan_placed
  }
}
puts "floorplan: $scan_placed scan ports beside their lanes"

# north pins
# The clock and herald pins sit above the boundary column, core_clk in the middle.
set north [sort_ports [get_ports $north_ports]]
set north [lsearch -all -inline -not -exact $north core_clk]
set middle [expr {[llength $north] / 2}]
set north [concat [lrange $north 0 [expr {$middle - 1}]] core_clk [lrange $north $middle end]]
set centre [expr {$boundary_x + $boundary_width / 2}]
set x [expr {$centre - ([llength $north] - 1) * $north_pitch / 2}]
foreach port $north {
  place_pin -pin_name $port -layer $edge_layer_north -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# west pins
# The AXI pins run from the north end of the edge down, and the test pins follow at its south end.
set west [concat [sort_ports [get_ports $west_ports]] [sort_ports [get_ports $test_ports]]]
set pitch [expr {floor($core_height / [llength $west] / $y_grid) * $y_grid}]
set y [expr {$core_margin + $core_height - $pitch / 2}]
foreach port $west {
  place_pin -pin_name $port -layer $edge_layer_west -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports without a side, such as [lindex $unplaced 0]"
}

# scan flops
source flow/scan_swap.tcl

# histogram engines
# Each engine's read-modify-write runs from its SRAM's outputs back to its inputs within one cycle,
# and the same outputs also feed the software read path at the centre. The logic that drives only
# the SRAM's inputs, traced back to the first registers, is therefore held in the rows between the
# partition and its SRAM.
proc input_cone {inst} {
  set cone {}
  set seen {}
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [$driver isBlock] || [regexp {^(SDF|ICG)} [[$driver getMaster] getName]]} {
        continue
      }
      if {![dict exists $cone [$driver getName]]} {
        dict set cone [$driver getName] $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }

  # Logic that also serves another SRAM or register stays free, since it belongs to neither side.
  set shrinking 1
  while {$shrinking} {
    set shrinking 0
    dict for {name driver} $cone {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          set load [$sink getInst]
          if {$load ne $driver && $load ne $inst && ![dict exists $cone [$load getName]]} {
            dict unset cone $name
            set shrinking 1
            break
          }
        }
        if {![dict exists $cone $name]} {
          break
        }
      }
    }
  }
  dict values $cone
}

set lane 0
foreach partition $partitions histogram $histograms {
  set region [odb::dbRegion_create $block engine$lane]
  odb::dbBox_create $region [[$partition getBBox] xMax] [[$block getCoreArea] yMin] \
    [expr {[[$histogram getBBox] xMax] + round($side_halo * $dbu)}] [[$block getCoreArea] yMax]
  set group [odb::dbGroup_create $region engine$lane]
  set cone [input_cone $histogram]
  foreach inst $cone {
    $group addInst $inst
  }
  puts "floorplan: [llength $cone] cells of histogram engine $lane held beside [$histogram getName]"
  incr lane
}

# lane rows
# A grade that reserves them keeps the rows under each partition for its lane stages, which join the
# region's group when they are placed. Every lane net crosses these rows, and a cell legalized among
# the stages moves them off their bits.
if {$reserve_lane_rows} {
  foreach partition $partitions {
    set box [$partition getBBox]
    set name lanes_[$partition getName]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] [[$block getCoreArea] yMin] [$box xMax] [$box yMin]
    odb::dbGroup_create $region $name
  }
  puts "floorplan: lane rows under [llength $partitions] partitions reserved for their lane stages"
}

# control domain
# The AXI slave and the register file, the registers on ctl_clk, are held at the west end next to
# their pins, so that the ctl_clk tree stays local.
source flow/pnrc_top/read_constraints.tcl
set west_end [odb::dbRegion_create $block control]
odb::dbBox_create $west_end [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[[lindex $partitions 0] getBBox] xMin] [[$block getCoreArea] yMax]
set group [odb::dbGroup_create $west_end control]
set control_registers [all_registers -clock $control_clock -edge_triggered]
foreach register $control_registers {
  $group addInst [$block findInst [get_full_name $register]]
}
puts "floorplan: [llength $control_registers] registers on $control_clock held at the west end"

# power grid
source flow/pnrc_top/power_grid.tcl

# routing over the partitions
# The partitions own M1 to M5, and their abstracts show only what they have drawn so far, so the top
# blocks those layers over them itself and routes across them on M6 and M7. The blockage stops short
# of an edge only on the layer of that edge's pins, so that the top reaches each pin on its own
# layer and puts no via inside the partition, and it leaves out their supply pins, where the mesh
# lands.
set tech [ord::get_db_tech]
set clearance [expr {round($supply_clearance * $dbu)}]
foreach partition $partitions {
  set box [$partition getBBox]
  set origin_x [lindex [$partition getLocation] 0]
  foreach layer $partition_layers {
    set edges [expr {[dict exists $partition_pin_edges $layer] ? [dict get $partition_pin_edges $layer] : {}}]
    set inset {}
    foreach side {west south east north} {
      lappend inset [expr {$side in $edges ? round($partition_edge * $dbu) : 0}]
    }
    lassign $inset west_inset south_inset east_inset north_inset
    set supplies {}
    foreach mterm [[$partition getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq $layer} {
            lappend supplies [list [expr {$origin_x + [$shape xMin] - $clearance}] [expr {$origin_x + [$shape xMax] + $clearance}]]
          }
        }
      }
    }
    foreach piece [gaps $supplies [expr {[$box xMin] + $west_inset}] [expr {[$box xMax] - $east_inset}]] {
      lassign $piece low high
      odb::dbObstruction_create $block [$tech findLayer $layer] $low [expr {[$box yMin] + $south_inset}] $high [expr {[$box yMax] - $north_inset}]
    }
  }
}

source flow/check_supplies.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/floorplan.odb
write_def $build/floorplan.def
