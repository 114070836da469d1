# each chain takes the scan registers of one clock, falling-edge ones first so that no register
# copies its neighbor within a cycle, and runs through them band by band in alternating
# directions. the kit's scan register has only QN, so every link inverts
set band_height [expr {4 * 270}]
set stitched 0

proc port_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {entries point} {
  lassign $point px py
  set best -1
  set best_distance 0
  set index 0
  foreach entry $entries {
    lassign [[lindex $entry 2] getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

foreach chain $chains {
  lassign $chain clock scan_in_port scan_out_port
  set scan_in_at [port_centre $scan_in_port]
  set scan_out_at [port_centre $scan_out_port]

  set falling {}
  set rising {}
  set first_band ""
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {![is_scan_register $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    if {$first_band eq "" || $band < $first_band} {
      set first_band $band
    }
    if {[is_falling $inst]} {
      lappend falling [list $band $x $inst]
    } else {
      lappend rising [list $band $x $inst]
    }
  }

  # the first band runs away from the side of the scan input
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set eastward [expr {[lindex $scan_in_at 0] < $centre}]
  set order {}
  foreach group [list $falling $rising] {
    set keyed [lmap entry $group {
      lassign $entry band x inst
      set forward [expr {(($band - $first_band) % 2 == 0) == $eastward}]
      list $band [expr {$forward ? $x : -$x}] $inst
    }]
    lappend order {*}[lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  }

  # the register nearest each scan port moves to that end of the chain, so that the ports' paths
  # stay short. the input end takes one of the falling-edge registers where there are any. the
  # output end takes a register that reset clears, so that the scan output is known after reset:
  # a synchronous-reset flop in synthesis's names, or else the second stage of a reset
  # synchronizer, and never a first stage
  set first_group [expr {[llength $falling] ? [llength $falling] : [llength $order]}]
  set head [nearest [lrange $order 0 [expr {$first_group - 1}]] $scan_in_at]
  set order [concat [list [lindex $order $head]] [lreplace $order $head $head]]
  set tail_from [expr {[llength $order] - [llength $rising]}]
  foreach pattern [list {*$_SDFF*} {*_sync.stage2*}] {
    set candidates [lmap entry [lrange $order $tail_from end] {
      set name [[lindex $entry 2] getName]
      expr {[string match *.stage1* $name] || ![string match $pattern $name] ? [list 0 0 NULL] : $entry}
    }]
    set usable [lsearch -all -inline -not -index 2 $candidates NULL]
    if {[llength $usable]} {
      break
    }
  }
  if {![llength $usable]} {
    error "scan: no register on $clock that reset clears can end the chain to $scan_out_port"
  }
  if {[llength $usable] && [llength $rising] > 1} {
    set tail [expr {$tail_from + [lsearch -exact $candidates [lindex $usable [nearest $usable $scan_out_at]]]}]
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  }
  set order [lmap entry $order { lindex $entry 2 }]

  # a chain must not end on the first stage of a synchronizer, whose output may then feed only
  # the second stage
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *.stage1* [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set tail [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]
  }

  set scan_in_term [$block findBTerm $scan_in_port]
  set previous [$scan_in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in_port]
    $scan_in_term connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the RTL ties the scan output low until the chain drives it
  set scan_out_term [$block findBTerm $scan_out_port]
  set tied [$scan_out_term getNet]
  $scan_out_term disconnect
  $scan_out_term connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers [lsearch -all -inline -not [lmap iterm [$tied getITerms] { $iterm isOutputSignal }] 1]
    if {[llength $readers] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts "scan: chain $scan_in_port to $scan_out_port on $clock, [llength $falling] falling and [llength $rising] rising registers"
  incr stitched [llength $order]
}

set unstitched {}
foreach inst [$block getInsts] {
  if {[is_scan_register $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend unstitched [$inst getName]
  }
}
if {[llength $unstitched]} {
  error "scan: [llength $unstitched] scan registers on no chain, such as [lindex $unstitched 0]"
}
