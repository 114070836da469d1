source flow/pnrc_top/settings.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach master [list $histogram_master $boundary_master $template_master] {
  read_lef $platform/lef/$master.lef
}
read_lef $layout_views_dir/$partition_master.lef
read_def $build/floorplan.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle [expr {[$die dy] / 2.0 / $dbu}]

# bump positions
# Each rail has bumps on two rows 50 um apart about the middle of the strip, every 50 um along it,
# with VSS 25 um east of VDD. Each SRAM column gets one more bump of each rail, VDD south and VSS
# north of the middle.
set bumps {}
foreach y [list [expr {$middle - $bump_row_spacing / 2}] [expr {$middle + $bump_row_spacing / 2}]] {
  for {set x $bump_first_x} {$x < $width - $bump_size / 2} {set x [expr {$x + 2 * $bump_pitch}]} {
    lappend bumps [list VDD $x $y]
    if {$x + $bump_pitch < $width - $bump_size / 2} {
      lappend bumps [list VSS [expr {$x + $bump_pitch}] $y]
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $histogram_master || ($master eq $boundary_master && [string match *bnd0* [$inst getName]])} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend bumps [list VDD $x [expr {$middle - $bump_pitch / 2.0}]]
    lappend bumps [list VSS $x [expr {$middle + $bump_pitch / 2.0}]]
  }
}

# feed points
# M9 is thin enough that a bump's width counts, so each bump feeds its net's M9 straps under its
# pad at three heights. A bump over no strap of its net feeds the nearest one.
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set under [lmap strap $straps { expr {abs($strap - $x) <= $bump_size / 2 ? $strap : [continue]} }]
    if {![llength $under]} {
      set under [lindex [lsort -real -command {apply {{a b} {upvar x x; expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}}} $straps] 0]
    }
    foreach strap $under {
      foreach dy {-6 0 6} {
        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
