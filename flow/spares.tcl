# spare cell clusters on a routed layout, sourced by each level's spare stage

# cluster contents: role, cell, and the tie cell whose net (low0 or low1) its inputs take
# each tie net stays at 16 loads or fewer. the constraints set no fanout limit and the tie cell's
# model no capacitance limit, so the bound is the project's own
set spare_roles {
  reg0  SDFHx1_ASAP7_75t_L  tie0
  reg1  SDFHx1_ASAP7_75t_L  tie0
  xor   XOR2x1_ASAP7_75t_R  tie1
  aoi   AOI22x1_ASAP7_75t_R tie1
  oai   OAI22x1_ASAP7_75t_R tie1
  buf   BUFx4_ASAP7_75t_R   tie0
  nand0 NAND2x1_ASAP7_75t_R tie0
  nand1 NAND2x1_ASAP7_75t_R tie0
  nor0  NOR2x1_ASAP7_75t_R  tie1
  nor1  NOR2x1_ASAP7_75t_R  tie1
  hold0 HB1xp67_ASAP7_75t_R tie1
  hold1 HB1xp67_ASAP7_75t_R tie1
  inv0  INVx1_ASAP7_75t_R   tie0
  inv1  INVx1_ASAP7_75t_R   tie0
  tie0  TIELOx1_ASAP7_75t_R {}
  tie1  TIELOx1_ASAP7_75t_R {}
}
set spare_tie_limit 16

proc spare_fail {message} {
  error "spares: $message"
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDFH|SDFL|DFF|ASYNC)} [[$inst getMaster] getName]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nets reached from some nets through buffers, inverters and clock gates
proc follow_buffers {nets} {
  set found {}
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  dict values $found
}

# the registers whose clock pins some nets reach
proc clocked_registers {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# boxes of every wire and via of some nets, grown by a halo
proc wire_boxes {nets halo} {
  set boxes {}
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
      lappend boxes [list [expr {[$shape xMin] - $halo}] [expr {[$shape yMin] - $halo}] \
        [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}]]
    }
  }
  return $boxes
}

# free sites
# Each row keeps the spans of x that a new cell may take: inside the row, off every cell but fill,
# off the forbidden boxes and placement blockages, and either inside one region or outside all.
proc spare_rows_init {forbidden} {
  global spare_rows spare_regions
  set block [ord::get_db_block]
  set spare_regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict lappend spare_regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spare_rows {}
  set at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set taken {}
    foreach area $forbidden {
      lassign $area fx0 fy0 fx1 fy1
      if {$fy0 < $y1 && $fy1 > $y0} {
        lappend taken [list $fx0 $fx1]
      }
    }
    dict lappend at $y0 [llength $spare_rows]
    lappend spare_rows [dict create y $y0 x0 [$box xMin] x1 [$box xMax] height [expr {$y1 - $y0}] \
      site [[$row getSite] getWidth] orient [$row getOrient] taken $taken]
  }

  # every cell but fill, in the rows that it covers
  set base [tcl::mathfunc::min {*}[dict keys $at]]
  set height [dict get [lindex $spare_rows 0] height]
  set cells_at {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set cell [$inst getBBox]
    set first [expr {max(0, ([$cell yMin] - $base) / $height)}]
    set last [expr {([$cell yMax] - $base + $height - 1) / $height - 1}]
    for {set k $first} {$k <= $last} {incr k} {
      set y [expr {$base + $k * $height}]
      if {[dict exists $at $y] && $y < [$cell yMax] && $y + $height > [$cell yMin]} {
        dict lappend cells_at $y [list [$cell xMin] [$cell xMax]]
      }
    }
  }
  dict for {y spans} $cells_at {
    foreach index [dict get $at $y] {
      set row [lindex $spare_rows $index]
      dict set row taken [concat [dict get $row taken] $spans]
      lset spare_rows $index $row
    }
  }
}

# spans of a range that some cuts leave
proc spans_left {x0 x1 cuts} {
  set spans {}
  set from $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c1 <= $from} {
      continue
    }
    if {$c0 >= $x1} {
      break
    }
    if {$c0 > $from} {
      lappend spans [list $from $c0]
    }
    set from [expr {max($from, $c1)}]
  }
  if {$from < $x1} {
    lappend spans [list $from $x1]
  }
  return $spans
}

# the free spans of one row for a cell of a region, or of none, kept with the row
proc row_spans {index region} {
  global spare_rows spare_regions
  set row [lindex $spare_rows $index]
  if {[dict exists $row free $region]} {
    return [dict get $row free $region]
  }
  set y0 [dict get $row y]
  set y1 [expr {$y0 + [dict get $row height]}]
  set cuts [dict get $row taken]
  set inside {}
  dict for {name boxes} $spare_regions {
    foreach area $boxes {
      lassign $area rx0 ry0 rx1 ry1
      if {$ry0 < $y1 && $ry1 > $y0} {
        if {$name eq $region && $ry0 <= $y0 && $ry1 >= $y1} {
          lappend inside [list $rx0 $rx1]
        } elseif {$name ne $region} {
          lappend cuts [list $rx0 $rx1]
        }
      }
    }
  }
  if {$region eq ""} {
    set spans [spans_left [dict get $row x0] [dict get $row x1] $cuts]
  } else {
    set spans {}
    foreach area $inside {
      lassign $area rx0 rx1
      lappend spans {*}[spans_left [expr {max($rx0, [dict get $row x0])}] [expr {min($rx1, [dict get $row x1])}] $cuts]
    }
  }
  dict set row free $region $spans
  lset spare_rows $index $row
  return $spans
}

# a placed cell taken out of its row's free spans
proc take_span {index x0 x1} {
  global spare_rows
  set row [lindex $spare_rows $index]
  dict lappend row taken [list $x0 $x1]
  if {[dict exists $row free]} {
    dict for {region spans} [dict get $row free] {
      set kept {}
      foreach span $spans {
        lappend kept {*}[spans_left [lindex $span 0] [lindex $span 1] [list [list $x0 $x1]]]
      }
      dict set row free $region $kept
    }
  }
  lset spare_rows $index $row
}

# M2 over the free sites
# The held wires stay where they are, so a spare must not sit where its own M2 would touch them,
# and each pin that its tie net reaches needs an M2 track above it with room for the via's landing.
# Every M2 shape (wires, rails, cells) is kept as spans of x on each M2 track that it comes near.
set spare_track_halo 17
set spare_landing 90
set spare_m2_clearance 36

proc m2_boxes_of_master {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# a master's boxes placed at x y in a row's orientation
proc placed_boxes {boxes x y orient height} {
  set placed {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$orient eq "MX"} {
      lappend placed [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
    } else {
      lappend placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $placed
}

proc m2_add {box wire} {
  global spare_m2 spare_m2_wires spare_track_origin spare_track_step spare_track_halo
  lassign $box x0 y0 x1 y1
  set first [expr {int(ceil(($y0 - $spare_track_halo - $spare_track_origin) / double($spare_track_step)))}]
  set last [expr {int(floor(($y1 + $spare_track_halo - $spare_track_origin) / double($spare_track_step)))}]
  for {set k $first} {$k <= $last} {incr k} {
    dict lappend spare_m2 $k [list $x0 $x1]
    if {$wire} {
      dict lappend spare_m2_wires $k [list $x0 $x1]
    }
  }
}

proc m2_index_init {} {
  global spare_m2 spare_m2_starts spare_m2_wires spare_m2_wire_starts spare_track_origin spare_track_step spare_master_m2
  set block [ord::get_db_block]
  set m2 [[ord::get_db_tech] findLayer M2]
  set grid [$block findTrackGrid $m2]
  set ys [$grid getGridY]
  set spare_track_origin [lindex $ys 0]
  set spare_track_step [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set spare_m2 {}
  set spare_m2_wires {}
  set spare_master_m2 {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set walker [odb::dbWireShapeItr]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set on_m2 [expr {$via ne "NULL" && "M2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
          set on_m2 [expr {[[$shape getTechLayer] getName] eq "M2"}]
        }
        if {$on_m2} {
          m2_add [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
          m2_add [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $spare_master_m2 $name]} {
      dict set spare_master_m2 $name [m2_boxes_of_master $master]
    }
    set boxes [dict get $spare_master_m2 $name]
    if {[llength $boxes] && ![is_fill $inst]} {
      lassign [$inst getLocation] x y
      foreach box [placed_boxes $boxes $x $y [$inst getOrient] [$master getHeight]] {
        m2_add $box 0
      }
    }
  }
  set spare_m2_starts {}
  dict for {k spans} $spare_m2 {
    set merged [spans_merged $spans]
    dict set spare_m2 $k $merged
    dict set spare_m2_starts $k [lmap span $merged { lindex $span 0 }]
  }
  set spare_m2_wire_starts {}
  dict for {k spans} $spare_m2_wires {
    set merged [spans_merged $spans]
    dict set spare_m2_wires $k $merged
    dict set spare_m2_wire_starts $k [lmap span $merged { lindex $span 0 }]
  }
}

proc spans_merged {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s0 s1
    if {[llength $merged] && $s0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $s1)}]
    } else {
      lappend merged [list $s0 $s1]
    }
  }
  return $merged
}

# whether a span of x on track k is free of M2
proc m2_free {k x0 x1 {which all}} {
  global spare_m2 spare_m2_starts spare_m2_wires spare_m2_wire_starts
  if {$which eq "wires"} {
    set index_spans $spare_m2_wires
    set index_starts $spare_m2_wire_starts
  } else {
    set index_spans $spare_m2
    set index_starts $spare_m2_starts
  }
  if {![dict exists $index_spans $k]} {
    return 1
  }
  set spans [dict get $index_spans $k]
  set index [lsearch -integer -sorted -bisect [dict get $index_starts $k] $x1]
  for {set i $index} {$i >= 0} {incr i -1} {
    lassign [lindex $spans $i] s0 s1
    if {$s1 <= $x0} {
      return 1
    }
    if {$s0 < $x1} {
      return 0
    }
  }
  return 1
}

proc m2_reserve {boxes} {
  global spare_m2 spare_m2_starts spare_track_origin spare_track_step spare_track_halo
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {int(ceil(($y0 - $spare_track_halo - $spare_track_origin) / double($spare_track_step)))}]
    set last [expr {int(floor(($y1 + $spare_track_halo - $spare_track_origin) / double($spare_track_step)))}]
    for {set k $first} {$k <= $last} {incr k} {
      set spans {}
      if {[dict exists $spare_m2 $k]} {
        set spans [dict get $spare_m2 $k]
      }
      set merged [spans_merged [concat $spans [list [list $x0 $x1]]]]
      dict set spare_m2 $k $merged
      dict set spare_m2_starts $k [lmap span $merged { lindex $span 0 }]
    }
  }
}

# whether a master at x y clears the held M2 and has room above each pin that will be routed
proc m2_fits {master x y orient} {
  global spare_master_m2 spare_track_origin spare_track_step spare_track_halo spare_landing spare_m2_clearance
  set name [$master getName]
  if {![dict exists $spare_master_m2 $name]} {
    dict set spare_master_m2 $name [m2_boxes_of_master $master]
  }
  set height [$master getHeight]
  foreach box [placed_boxes [dict get $spare_master_m2 $name] $x $y $orient $height] {
    lassign $box x0 y0 x1 y1
    set first [expr {int(ceil(($y0 - $spare_track_halo - $spare_track_origin) / double($spare_track_step)))}]
    set last [expr {int(floor(($y1 + $spare_track_halo - $spare_track_origin) / double($spare_track_step)))}]
    for {set k $first} {$k <= $last} {incr k} {
      if {![m2_free $k [expr {$x0 - $spare_m2_clearance}] [expr {$x1 + $spare_m2_clearance}] wires]} {
        return 0
      }
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || ([$mterm getIoType] ne "INPUT" && ![string match TIE* $name])} {
      continue
    }
    set m1 {}
    set has_m2 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        if {[$layer getName] eq "M1"} {
          lappend m1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$layer getName] eq "M2"} {
          set has_m2 1
        }
      }
    }
    if {$has_m2} {
      continue
    }
    set open 0
    foreach box [placed_boxes $m1 $x $y $orient $height] {
      lassign $box x0 y0 x1 y1
      set center [expr {($x0 + $x1) / 2}]
      set first [expr {int(ceil(($y0 - $spare_track_origin) / double($spare_track_step)))}]
      set last [expr {int(floor(($y1 - $spare_track_origin) / double($spare_track_step)))}]
      for {set k $first} {$k <= $last && !$open} {incr k} {
        if {[m2_free $k [expr {$center - $spare_landing}] [expr {$center + $spare_landing}]]} {
          set open 1
        }
      }
    }
    if {!$open} {
      return 0
    }
  }
  return 1
}

# the free place nearest a point for a cell of some width, as row index and x
proc nearest_site {x y master region reach} {
  global spare_rows
  set width [$master getWidth]
  set best ""
  set best_distance 0
  set index -1
  foreach row $spare_rows {
    incr index
    set row_y [expr {[dict get $row y] + [dict get $row height] / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach || ($best ne "" && $dy >= $best_distance)} {
      continue
    }
    set site [dict get $row site]
    set origin [dict get $row x0]
    set half [expr {sqrt($reach * $reach - $dy * $dy)}]
    foreach span [row_spans $index $region] {
      lassign $span s0 s1
      set s0 [expr {max($s0, round($x - $half - $width / 2.0))}]
      set s1 [expr {min($s1, round($x + $half + $width / 2.0))}]
      set first [expr {$origin + (($s0 - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($s1 - $width - $origin) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set want [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
      set want [expr {min(max($want, $first), $last)}]

      # places in the span outward from the nearest, the first with room in M2
      set left ""
      for {set step 0} {$left eq ""} {incr step} {
        set below [expr {$want - $step * $site}]
        set above [expr {$want + $step * $site}]
        if {$below < $first && $above > $last} {
          break
        }
        foreach candidate [list $below $above] {
          if {$left eq "" && $candidate >= $first && $candidate <= $last} {
            set dx [expr {abs($candidate + $width / 2.0 - $x)}]
            if {$best ne "" && hypot($dx, $dy) >= $best_distance} {
              continue
            }
            if {[m2_fits $master $candidate [dict get $row y] [dict get $row orient]]} {
              set left $candidate
            }
          }
        }
        if {$best ne "" && $step * $site > $best_distance} {
          break
        }
      }
      if {$left eq ""} {
        continue
      }
      set dx [expr {abs($left + $width / 2.0 - $x)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $left]
        set best_distance $distance
      }
    }
  }
  return $best
}

# a spare on the free site nearest its cluster's aim. a site that it leaves stays taken
proc place_spare {inst} {
  global spare_rows spare_targets
  regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> name
  lassign [dict get $spare_targets $name] x y region reach
  set master [$inst getMaster]
  set width [$master getWidth]
  set site [nearest_site $x $y $master $region $reach]
  if {$site eq ""} {
    spare_fail "no free site for [$inst getName] within [expr {$reach / 1000.0}] um of [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  lassign $site index left
  set row [lindex $spare_rows $index]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $row orient]
  $inst setLocation $left [dict get $row y]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch $kept
  take_span $index $left [expr {$left + $width}]
  global spare_master_m2
  m2_reserve [placed_boxes [dict get $spare_master_m2 [$master getName]] $left [dict get $row y] [dict get $row orient] [$master getHeight]]
}

# one cluster, its cells placed largest first on the free sites nearest a point
proc place_cluster {name x y region group reach} {
  global spare_roles spare_targets
  set block [ord::get_db_block]
  set db [ord::get_db]
  dict set spare_targets $name [list $x $y $region $reach]
  set placed {}
  foreach {role master_name tie} $spare_roles {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      spare_fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$role]
    place_spare $inst
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    lappend placed $inst
  }

  # ties
  foreach tie {tie0 tie1} {
    set net [odb::dbNet_create $block spare_${name}_[string map {tie low} $tie]]
    [[$block findInst spare_${name}_$tie] findITerm L] connect $net
  }
  foreach {role master_name tie} $spare_roles {
    if {$tie eq ""} {
      continue
    }
    set inst [$block findInst spare_${name}_$role]
    set net [$block findNet spare_${name}_[string map {tie low} $tie]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  foreach tie {tie0 tie1} {
    set net [$block findNet spare_${name}_[string map {tie low} $tie]]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $::spare_tie_limit} {
      spare_fail "[$net getName] has $loads loads"
    }
    $net setDoNotTouch 1
  }
  foreach inst $placed {
    $inst setDoNotTouch 1
  }
  return $placed
}

# fill under the new cells comes out, and the gaps left are filled again after
proc remove_fill_under {cells} {
  set block [ord::get_db_block]
  set spans {}
  foreach cell $cells {
    set box [$cell getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set fill [$inst getBBox]
    if {![dict exists $spans [$fill yMin]]} {
      continue
    }
    foreach span [dict get $spans [$fill yMin]] {
      if {[$fill xMin] < [lindex $span 1] && [$fill xMax] > [lindex $span 0]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# the new cells against every cell of their rows, fill included, and on the rows' sites
proc check_new_cells {cells} {
  set block [ord::get_db_block]
  set faults 0
  set spans {}
  foreach cell $cells {
    set box [$cell getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$cell getName]]
  }
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    foreach y [dict keys $spans] {
      if {$y >= [$other yMax] || $y < [$other yMin]} {
        continue
      }
      foreach span [dict get $spans $y] {
        lassign $span x0 x1 name
        if {[$other xMin] < $x1 && [$other xMax] > $x0} {
          puts "spares: $name overlaps [$inst getName]"
          incr faults
        }
      }
    }
  }
  dict for {y list} $spans {
    set list [lsort -integer -index 0 $list]
    for {set i 1} {$i < [llength $list]} {incr i} {
      if {[lindex $list $i 0] < [lindex $list [expr {$i - 1}] 1]} {
        puts "spares: [lindex $list $i 2] overlaps [lindex $list [expr {$i - 1}] 2]"
        incr faults
      }
    }
  }
  foreach cell $cells {
    set box [$cell getBBox]
    set on_row 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax] \
          && ([$box xMin] - [$row_box xMin]) % $site == 0 && [$row getOrient] eq [$cell getOrient]} {
        set on_row 1
      }
    }
    if {!$on_row} {
      puts "spares: [$cell getName] is not on a row's sites in its orientation"
      incr faults
    }
  }
  if {$faults} {
    spare_fail "$faults faults in the new cells' places"
  }
}

# held nets
# Every net but the tie nets is made special, its wires turned into special wires, so that the
# router keeps off them and leaves them where they are. Their wiring is taken from the start DEF
# afterwards, and only the tie nets' wiring from this session.
proc hold_nets {} {
  set block [ord::get_db_block]
  set held 0
  set shapes 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [string match spare_* [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      set walker [odb::dbWireShapeItr]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "spares: $held nets held as $shapes special shapes"
}

# the spares that the violations of a router's report name, or that stand nearest to a violation
# between a tie net and a held net
proc spares_at_violations {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set found {}
  foreach {all sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set named [regexp -all -inline {inst:(spare_[A-Za-z0-9_]+)} $sources]
    if {[llength $named]} {
      foreach {match name} $named {
        dict set found $name 1
      }
      continue
    }
    if {![regexp {net:spare_([a-z]+[0-9]*)_low[0-9]} $sources -> cluster]} {
      spare_fail "a violation that no spare takes part in: $sources"
    }
    set x [expr {($x0 + $x1) / 2.0 * $dbu}]
    set y [expr {($y0 + $y1) / 2.0 * $dbu}]
    set nearest ""
    foreach inst [$block getInsts] {
      if {[string match spare_${cluster}_* [$inst getName]]} {
        lassign [inst_center $inst] cx cy
        set d [expr {hypot($cx - $x, $cy - $y)}]
        if {$nearest eq "" || $d < $nearest_distance} {
          set nearest [$inst getName]
          set nearest_distance $d
        }
      }
    }
    dict set found $nearest 1
  }
  dict keys $found
}

# the tie nets routed alone. a spare whose pin the held wires shut in, or that a violation names,
# moves to the next free site, and the route starts again
proc route_ties {layers drc_report tries} {
  set block [ord::get_db_block]
  lassign [split $layers -] bottom_layer top_layer
  set_routing_layers -signal $layers
  set moves 0
  for {set try 1} {$try <= $tries} {incr try} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route
    set log ""
    set status [catch {
      with_output_to_variable log {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
      }
    } message]
    puts -nonewline $log
    if {$status} {
      if {![regexp {No access point for (spare_[A-Za-z0-9_]+)/} "$log $message" -> name]} {
        spare_fail "routing stops: $message"
      }
      set names [list $name]
    } else {
      set names [spares_at_violations $drc_report]
      if {![llength $names]} {
        puts "spares: tie nets routed clean at try $try, $moves spares moved"
        return $moves
      }
    }
    foreach name $names {
      set inst [$block findInst $name]
      set from [$inst getLocation]
      place_spare $inst
      remove_fill_under [list $inst]
      puts "spares: $name moved from $from to [$inst getLocation] after try $try"
      incr moves
    }
  }
  spare_fail "tie nets not routed clean after $tries tries"
}

# clusters of the level, as name, aim and cells
set spare_clusters {}
set spare_targets {}
set spare_cells {}

proc add_cluster {name x y region reach} {
  global spare_clusters spare_cells spare_rows spare_m2 spare_m2_starts spare_targets
  set block [ord::get_db_block]
  set group NULL
  if {$region ne ""} {
    set group [lindex [[$block findRegion $region] getGroups] 0]
  }

  # a cluster that does not fit within reach is taken out again
  set saved [list $spare_rows $spare_m2 $spare_m2_starts $spare_targets]
  if {[catch {place_cluster $name $x $y $region $group $reach} cells]} {
    foreach inst [$block getInsts] {
      if {[string match spare_${name}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [$block getNets] {
      if {[string match spare_${name}_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    lassign $saved spare_rows spare_m2 spare_m2_starts spare_targets
    return 0
  }
  lappend spare_clusters [list $name $x $y $region]
  lappend spare_cells {*}$cells
  set dbu [$block getDbUnitsPerMicron]
  puts [format "spares: cluster %s aimed at %.3f %.3f%s" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$region eq "" ? "" : " in region $region"}]]
  return 1
}

# the registers farther than some distance from every spare cell
proc uncovered {registers cover} {
  global spare_cells
  set places [lmap cell $spare_cells { inst_center $cell }]
  set left {}
  foreach register $registers {
    lassign [inst_center $register] x y
    set near 0
    foreach place $places {
      if {hypot($x - [lindex $place 0], $y - [lindex $place 1]) <= $cover} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $register
    }
  }
  return $left
}

# of some registers, the one with most of the others within a distance
proc densest {registers cover} {
  set best ""
  set best_count 0
  foreach register $registers {
    lassign [inst_center $register] x y
    set count 0
    foreach other $registers {
      lassign [inst_center $other] ox oy
      if {hypot($x - $ox, $y - $oy) <= $cover} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $register
      set best_count $count
    }
  }
  return $best
}

# of some registers, the one farthest from every spare cell
proc farthest {registers} {
  global spare_cells
  set places [lmap cell $spare_cells { inst_center $cell }]
  set far ""
  set far_distance -1
  foreach register $registers {
    lassign [inst_center $register] x y
    set nearest ""
    foreach place $places {
      set d [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $far_distance} {
      set far $register
      set far_distance $nearest
    }
  }
  return $far
}

# the standard cells of the level, taps and fill aside
proc standard_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_fill $inst] && ![string match TAPCELL* [$master getName]] && ![$master isBlock]} {
      incr count
    }
  }
  return $count
}

# tie nets routed with every other net held, fill put back, and the session written for the splice
proc spare_finish {out layers fill_cells} {
  global spare_clusters spare_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set removed [remove_fill_under $spare_cells]
  hold_nets
  route_ties $layers $out/spares_drc.rpt 40
  filler_placement $fill_cells
  check_new_cells $spare_cells

  foreach cluster $spare_clusters {
    lassign $cluster name x y region
    set xs {}
    set ys {}
    foreach inst $spare_cells {
      if {[string match spare_${name}_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    puts [format "spares: cluster %s aimed at %.3f %.3f%s, spans %.3f to %.3f by %.3f to %.3f um" $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$region eq "" ? "" : " in region $region"}] \
      [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
      [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
  }
  write_def $out/spares_scratch.def
  return $removed
}

# a cluster at a point, or else at the first register, nearest first, within a radius of it that
# has room for one
proc cluster_near {name x y registers radius reach region_of} {
  if {[add_cluster $name $x $y "" $reach]} {
    return [list $x $y]
  }
  set order {}
  foreach register $registers {
    lassign [inst_center $register] cx cy
    set d [expr {hypot($cx - $x, $cy - $y)}]
    if {$d <= $radius} {
      lappend order [list $d $register]
    }
  }
  set tried [list [list $x $y]]
  foreach entry [lsort -real -index 0 $order] {
    set register [lindex $entry 1]
    lassign [inst_center $register] cx cy
    set near 0
    foreach place $tried {
      if {hypot($cx - [lindex $place 0], $cy - [lindex $place 1]) < $reach} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    lappend tried [list $cx $cy]
    if {[add_cluster $name $cx $cy [$region_of $register] $reach]} {
      return [list $cx $cy]
    }
  }
  return ""
}

# clusters added until every register is within a distance of one, or has no room for one near it.
# a seed is the uncovered register with most uncovered registers around it
proc cover_registers {registers cover reach region_of} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set skipped {}
  set number 0
  while {1} {
    set left {}
    foreach register [uncovered $registers $cover] {
      if {![dict exists $skipped [$register getName]]} {
        lappend left $register
      }
    }
    if {![llength $left]} {
      break
    }
    set seed [densest $left $cover]
    set name [format c%02d $number]
    lassign [inst_center $seed] x y
    if {[$region_of $seed] ne ""} {
      set aim [expr {[add_cluster $name $x $y [$region_of $seed] $reach] ? [list $x $y] : ""}]
    } else {
      set aim [cluster_near $name $x $y $registers [expr {$cover - $reach}] $reach $region_of]
    }
    if {$aim ne ""} {
      puts "spares: [llength $left] registers beyond [expr {$cover / $dbu}] um, cluster $name added for [$seed getName]"
      incr number
    } else {
      puts "spares: no cluster fits within [expr {($cover - $reach) / $dbu}] um of [$seed getName]"
      dict set skipped [$seed getName] 1
    }
  }
  return [dict keys $skipped]
}

# clusters added, farthest first, until the spare cells reach a share of the standard cells
proc least_share {registers share standard_cells reach region_of} {
  global spare_cells spare_clusters
  set number 0
  while {[llength $spare_cells] - 2 * [llength $spare_clusters] < $share * $standard_cells} {
    set places [lmap cell $spare_cells { inst_center $cell }]
    set order {}
    foreach register $registers {
      lassign [inst_center $register] x y
      set nearest ""
      foreach place $places {
        set d [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
        }
      }
      lappend order [list $nearest $register]
    }
    set placed 0
    foreach entry [lsort -real -decreasing -index 0 $order] {
      set register [lindex $entry 1]
      if {[add_cluster [format s%02d $number] {*}[inst_center $register] [$region_of $register] $reach]} {
        set placed 1
        incr number
        break
      }
    }
    if {!$placed} {
      error "spares: no room for another cluster"
    }
  }
}

proc no_region {inst} {
  return ""
}
