# each chain takes the scan registers of one clock, falling-edge ones first so that no register
# copies its neighbor within a cycle, and runs through them band by band in alternating
# directions. the kit's scan register has only QN, so every link inverts
set band_height [expr {4 * 270}]
set stitched 0
foreach chain $chains {
  lassign $chain clock scan_in_port scan_out_port

  set falling {}
  set rising {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {![is_scan_register $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    if {[is_falling $inst]} {
      lappend falling [list $band $key $inst]
    } else {
      lappend rising [list $band $key $inst]
    }
  }
  set order {}
  foreach group [list $falling $rising] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $group]] {
      lappend order [lindex $entry 2]
    }
  }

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
