source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach master [list $histogram_master $boundary_master $template_master] {
  read_lef $platform/lef/$master.lef
}
read_lef $layout_views_dir/$partition_master.lef
set layout $layout_dir/$::env(STAGE).def
if {![file exists $layout]} {
  puts "lane rows: FAIL no layout $layout"
  exit 1
}
read_def $layout
set block [ord::get_db_block]

# the rows under each partition
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [[$block getCoreArea] yMin] [$box xMax] [$box yMin]]
  }
}
if {[llength $boxes] != 4} {
  puts "lane rows: FAIL [llength $boxes] partitions found"
  exit 1
}

# cells there, by kind
# Lane stages, taps and fill belong in these rows. Any other cell is a fault, since the rows are
# reserved and every lane net crosses them.
set counts {}
set faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach entry $boxes {
    lassign $entry partition x0 y0 x1 y1
    if {[$cell xMin] >= $x1 || [$cell xMax] <= $x0 || [$cell yMin] >= $y1 || [$cell yMax] <= $y0} {
      continue
    }
    if {[string match lane_stage* [$inst getName]]} {
      set kind lane_stage
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind fill
    } else {
      set kind other
      if {$faults < 10} {
        puts "lane rows: [$inst getName] ([$master getName]) under $partition"
      }
      incr faults
    }
    dict incr counts $kind
  }
}
# each lane pin's stage cells under its pin
# The stages of a pin are the cells named lane_stage on the nets from the port to the partition.
set worst_offset 0.0
set worst_pin ""
foreach term [$block getBTerms] {
  if {![regexp {^(adc[0-9]_(data\[[0-9]+\]|frame)|fclk[0-9])$} [$term getName]]} {
    continue
  }
  set net [$term getNet]
  set port_x [lindex [$term getFirstPinLocation] 1]
  for {set step 0} {$step < 10} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match lane_stage* [$inst getName]]} {
        set box [$inst getBBox]
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $port_x) / 1000.0}]
        if {$offset > $worst_offset} {
          set worst_offset $offset
          set worst_pin [$term getName]
        }
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
}
puts [format "lane rows: stage cells at most %.3f um from their pin (%s)" $worst_offset $worst_pin]

foreach kind {lane_stage tap fill other} {
  puts [format "lane rows: %-10s %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
if {![dict exists $counts lane_stage] || [dict get $counts lane_stage] != 928} {
  puts "lane rows: FAIL expected 928 lane stage cells, 136 pins with a port buffer and 132 with six delay cells"
  exit 1
}
# half the gap between the stage columns of neighbouring pins
if {$worst_offset > 0.6} {
  puts [format "lane rows: FAIL a stage cell of %s stands %.3f um from its pin" $worst_pin $worst_offset]
  exit 1
}
if {$faults} {
  puts "lane rows: FAIL $faults other cells in the lane rows of $layout"
  exit 1
}
puts "lane rows: pass, $layout"
