source flow/pnrc_top/settings.tcl
source flow/libraries.tcl
source flow/spares.tcl
set_thread_count $::env(THREADS)

# the spare top's final layout, read from its DEF for the routing session
set start build/pnrc_top_spare/final.def
set out build/pnrc_top_exclude
read_physical_views
read_lef $platform/lef/$histogram_master.lef
read_lef $platform/lef/$boundary_master.lef
read_lef $platform/lef/$template_master.lef
read_lef $layout_views_dir/$partition_master.lef
read_def $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_fail {message} {
  error "exclude: $message"
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# spares replaced after an earlier try, one name a line
set replaced {}
if {[info exists ::env(EXCLUDE_REPLACED)] && [file exists $::env(EXCLUDE_REPLACED)]} {
  set stream [open $::env(EXCLUDE_REPLACED)]
  set replaced [split [string trim [read $stream]] \n]
  close $stream
}

# the committed spare list, checked against the layout
set stream [open flow/pnrc_top/spares.tsv]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[lindex $lines 1] ne [join {instance cell cluster x_um y_um orientation inputs} \t]} {
  eco_fail "flow/pnrc_top/spares.tsv is not a spare list"
}
set spares {}
foreach line [lrange $lines 2 end] {
  lassign [split $line \t] name cell cluster x y orient inputs
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "listed spare $name is not in the layout"
  }
  lassign [$inst getLocation] lx ly
  set def_orient [dict get {R0 N R180 S MY FN MX FS R90 W R270 E MYR90 FW MXR90 FE} [$inst getOrient]]
  if {[[$inst getMaster] getName] ne $cell || [um $lx] ne $x || [um $ly] ne $y || $def_orient ne $orient} {
    eco_fail "listed spare $name differs from the layout"
  }
  set ties {}
  foreach entry [expr {$inputs eq "-" ? {} : [split $inputs " "]}] {
    lassign [split $entry =] pin net
    dict set ties $pin $net
  }
  regexp {^spare_[a-z]+[0-9]*_([a-z]+)[0-9]*$} $name -> kind
  dict set spares $name [dict create cell $cell cluster $cluster kind $kind ties $ties]
}
puts "exclude: [dict size $spares] spares read from flow/pnrc_top/spares.tsv"

# pin access
# Held M2 is indexed as the spare stage indexes it, with every tie net left out, since the ties of a
# used cluster are routed again. A pin is open when an M2 track over its M1 has room for a landing.
proc m2_index_without {skip} {
  global spare_m2 spare_m2_starts spare_m2_wires spare_m2_wire_starts spare_track_origin spare_track_step spare_master_m2
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
  set ys [$grid getGridY]
  set spare_track_origin [lindex $ys 0]
  set spare_track_step [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set spare_m2 {}
  set spare_m2_wires {}
  set spare_master_m2 {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[string match $skip [$net getName]]} {
      continue
    }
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

proc pin_open {inst pin} {
  global spare_track_origin spare_track_step spare_landing
  set master [$inst getMaster]
  set mterm [$master findMTerm $pin]
  set m1 {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getName] eq "M2"} {
        return 1
      }
      if {[$layer getName] eq "M1"} {
        lappend m1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign [$inst getLocation] x y
  foreach box [placed_boxes $m1 $x $y [$inst getOrient] [$master getHeight]] {
    lassign $box x0 y0 x1 y1
    set center [expr {($x0 + $x1) / 2}]
    set first [expr {int(ceil(($y0 - $spare_track_origin) / double($spare_track_step)))}]
    set last [expr {int(floor(($y1 - $spare_track_origin) / double($spare_track_step)))}]
    for {set k $first} {$k <= $last} {incr k} {
      if {[m2_free $k [expr {$center - $spare_landing}] [expr {$center + $spare_landing}]]} {
        return 1
      }
    }
  }
  return 0
}

proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && ([$mterm getIoType] eq "OUTPUT" || [string match TIE* [[$inst getMaster] getName]])} {
      return [$mterm getName]
    }
  }
  eco_fail "[$inst getName] has no output"
}

# every spare's output and inputs against the held M2 of the spare top
m2_index_without spare_*
set stream [open $out/pin_access.tsv w]
puts $stream "# generated by make exclude-final from the spare top's layout by flow/pnrc_top/exclude_eco.tcl"
puts $stream [join {instance cell cluster output output_access blocked_inputs} \t]
set blocked_outputs 0
set blocked_inputs 0
dict for {name spare} $spares {
  set inst [$block findInst $name]
  set output [output_pin $inst]
  set access [expr {[pin_open $inst $output] ? "open" : "blocked"}]
  if {$access eq "blocked"} {
    incr blocked_outputs
  }
  set shut {}
  foreach pin [dict keys [dict get $spare ties]] {
    if {![pin_open $inst $pin]} {
      lappend shut $pin
      incr blocked_inputs
    }
  }
  puts $stream [join [list $name [dict get $spare cell] [dict get $spare cluster] $output $access [expr {[llength $shut] ? [join $shut " "] : "-"}]] \t]
}
close $stream
puts "exclude: pin access over [dict size $spares] spares on the spare top: $blocked_outputs outputs and $blocked_inputs inputs under held M2"

# the signal trees
# A register's QN net and every net after it through buffers carry the same value, so any of them
# can feed a spare. Inverters are not followed, to keep one polarity, and hold buffers are not
# followed, so that no new path starts behind a hold fix of a scan input.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && $next ni $nets} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc point_of {object} {
  if {[string match *dbInst* $object]} {
    return [inst_center $object]
  }
  pin_center $object
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the net of some nets with a pin nearest a point, and the distance
proc nearest_net {nets point} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set d [manhattan [pin_center $iterm] $point]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  list $best $best_distance
}

proc register_qn {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no register $name"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    eco_fail "$name has no QN net"
  }
  return $net
}

proc sticky_register {bit} {
  set block [ord::get_db_block]
  foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
    set name "u_core_registers.sticky\\\[$bit\\\]$suffix"
    if {[$block findInst $name] ne "NULL"} {
      return $name
    }
  }
  eco_fail "no register sticky\[$bit\]"
}

# a tree's pins that lead to logic alone and not to a scan input, nearest the register: the sticky
# logic's frame-error inputs, which the gated frame error takes over
proc leaves_only_logic {iterm} {
  set inst [$iterm getInst]
  if {[is_buffer $inst]} {
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![leaves_only_logic $load]} {
        return 0
      }
    }
    return 1
  }
  expr {[[$iterm getMTerm] getName] ne "SI"}
}

proc logic_branch {net} {
  set pins {}
  set parents {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[leaves_only_logic $iterm]} {
      lappend pins $iterm
      lappend parents $net
    } elseif {[is_buffer [$iterm getInst]]} {
      lassign [logic_branch [[[$iterm getInst] findITerm Y] getNet]] more more_parents
      lappend pins {*}$more
      lappend parents {*}$more_parents
    }
  }
  list $pins $parents
}

set locked_tree [buffer_tree [register_qn {u_frame_phase.locked$_DFFE_PP_}]]
set channels {}
for {set k 0} {$k < 4} {incr k} {
  set frame_qn [register_qn "frame_error\\\[$k\\\]\$_DFF_P_"]
  lassign [logic_branch $frame_qn] moved parents
  if {![llength $moved] || [llength [lsort -unique $parents]] != 1} {
    eco_fail "channel $k: the frame error's logic loads lie on [llength [lsort -unique $parents]] nets"
  }
  set decision [[ord::get_db_block] findInst mask_decision_$k]
  set mask_net [[ord::get_db_block] findNet herald_mask_$k]
  if {$decision eq "NULL" || [[$decision findITerm B] getNet] ne $mask_net} {
    eco_fail "channel $k: mask_decision_$k/B is not on herald_mask_$k"
  }
  dict set channels $k [dict create \
    moved $moved frame [lindex $parents 0] decision $decision mask $mask_net frame_status [buffer_tree $frame_qn] \
    overflow [buffer_tree [register_qn [sticky_register $k]]] \
    underflow [buffer_tree [register_qn [sticky_register [expr {4 + $k}]]]] \
    frame_sticky [buffer_tree [register_qn [sticky_register [expr {8 + $k}]]]] \
    mask_n [buffer_tree [register_qn "u_core_registers.herald_mask\\\[$k\\\]\$_DFFE_PP_"]]]
  puts "exclude: channel $k: [llength $moved] sticky-logic pins of the frame error on [[lindex $parents 0] getName], decision gate at [um [lindex [inst_center $decision] 0]] [um [lindex [inst_center $decision] 1]]"
}

# spare choice
# Each group of gates (the frame gate beside the sticky logic, the exclusion beside the decision) is
# aimed at the cluster that is nearest, in summed distance, to what it joins. Each gate then takes
# the free spare of its cell nearest that cluster whose output and used inputs are open.
set used {}
set clusters {}
dict for {name spare} $spares {
  dict lappend clusters [dict get $spare cluster] $name
}

proc cluster_center {cluster} {
  global clusters
  set xs {}
  set ys {}
  foreach name [dict get $clusters $cluster] {
    lassign [inst_center [[ord::get_db_block] findInst $name]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# summed distance from a point to a group's sources (each a list of nets) and its loads (pins or cells)
proc group_cost {point sources loads} {
  set cost 0
  foreach nets $sources {
    incr cost [lindex [nearest_net $nets $point] 1]
  }
  foreach load $loads {
    incr cost [manhattan [point_of $load] $point]
  }
  return $cost
}

proc aim_group {label sources loads} {
  global clusters
  set best ""
  foreach cluster [dict keys $clusters] {
    set cost [group_cost [cluster_center $cluster] $sources $loads]
    if {$best eq "" || $cost < $best_cost} {
      set best $cluster
      set best_cost $cost
    }
  }
  puts "exclude: $label aimed at cluster $best, summed distance [um $best_cost] um"
  return $best
}

# the free spare of some kinds nearest a cluster's centre, with its output and the named inputs open
proc take_spare {label kinds pins cluster} {
  global spares used replaced
  set block [ord::get_db_block]
  set aim [cluster_center $cluster]
  set order {}
  dict for {name spare} $spares {
    if {[dict get $spare kind] in $kinds && ![dict exists $used $name] && $name ni $replaced} {
      lappend order [list [manhattan [inst_center [$block findInst $name]] $aim] $name]
    }
  }
  foreach entry [lsort -integer -index 0 $order] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set kind [dict get $spares $name kind]
    set inputs [dict get $pins $kind]
    set shut {}
    foreach pin [concat [output_pin $inst] $inputs] {
      if {![pin_open $inst $pin]} {
        lappend shut $pin
      }
    }
    if {[llength $shut]} {
      puts "exclude: $label: $name passed over, [join $shut {, }] under held M2"
      continue
    }
    dict set used $name $label
    return [list $name $inputs]
  }
  eco_fail "$label: no free spare of [join $kinds { or }] with open pins"
}

# connections
# start_pins keeps each touched start net's pins before the change, for the list of the ECO's nets
set start_pins {}
set new_nets {}

proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc touch {net} {
  global start_pins
  if {![dict exists $start_pins [$net getName]] && [$net getName] ni $::new_nets} {
    dict set start_pins [$net getName] [pins_of $net]
  }
}

proc new_net {name} {
  global new_nets
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name is already in the layout"
  }
  lappend new_nets $name
  odb::dbNet_create $block $name
}

proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  touch $net
  $iterm connect $net
}

proc hook {name inputs output} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  dict for {pin net} $inputs {
    join_pin [$inst findITerm $pin] $net
  }
  join_pin [$inst findITerm [output_pin $inst]] $output
  $inst setDoNotTouch 1
}

# a spare input fed from the net of a tree nearest it
proc tap {name tree} {
  set inst [[ord::get_db_block] findInst $name]
  lindex [nearest_net $tree [inst_center $inst]] 0
}

set pins {nor {A B} inv A nand {A B} oai {A1 B1 B2} buf A}
set decisions [lmap k [dict keys $channels] { dict get $channels $k decision }]

# The locked phase reaches the new gates through two spare buffers, one beside the decision gates
# and one for the frame gates. Taken straight from the locked tree, the gates' wires slowed the
# phase to the partitions by 34 ps.
set decision_cluster [aim_group "decision phase buffer" [list $locked_tree] $decisions]
lassign [take_spare "decision phase buffer" buf $pins $decision_cluster] decision_buffer
set frame_cluster [aim_group "frame phase buffer" [list $locked_tree] {}]
lassign [take_spare "frame phase buffer" buf $pins $frame_cluster] frame_buffer

# A gate's own output pins are listed twice among its group's loads, since an x1 gate drives them.
set plan {}
dict for {k channel} $channels {
  set moved [dict get $channel moved]
  set frame_cluster [aim_group "channel $k frame gate" [list [list [dict get $channel frame]]] \
    [concat $moved $moved [list [$block findInst $frame_buffer]]]]
  lassign [take_spare "channel $k frame gate" nor $pins $frame_cluster] frame_nor
  lassign [take_spare "channel $k frame inverter" inv $pins $frame_cluster] frame_inv
  set decision [dict get $channel decision]
  set exclude_cluster [aim_group "channel $k exclusion" [list [dict get $channel overflow] [dict get $channel underflow] \
    [dict get $channel frame_sticky] [dict get $channel mask_n] [dict get $channel frame_status]] \
    [list $decision $decision [$block findInst $decision_buffer]]]
  lassign [take_spare "channel $k sticky bits" nand $pins $exclude_cluster] bits_nand
  lassign [take_spare "channel $k frame sticky and mask" nand $pins $exclude_cluster] mask_nand
  lassign [take_spare "channel $k no fault" nor $pins $exclude_cluster] clear_nor
  lassign [take_spare "channel $k exclusion" oai $pins $exclude_cluster] final
  dict set plan $k [list $frame_nor $frame_inv $bits_nand $mask_nand $clear_nor $final]
}

# the change
set decision_unlocked [new_net lane_fault_unlocked_decision]
set frame_unlocked [new_net lane_fault_unlocked_frame]
foreach {buffer net} [list $decision_buffer $decision_unlocked $frame_buffer $frame_unlocked] {
  set locked_tap [tap $buffer $locked_tree]
  hook $buffer [dict create A $locked_tap] $net
  puts "exclude: phase buffer $buffer taps [$locked_tap getName]"
}
dict for {k entry} $plan {
  lassign $entry frame_nor frame_inv bits_nand mask_nand clear_nor final
  set channel [dict get $channels $k]
  set decision [dict get $channel decision]

  # frame error counted only while the phase is locked, into the sticky logic
  set frame [new_net lane_fault_frame_$k]
  set frame_n [new_net lane_fault_frame_n_$k]
  hook $frame_nor [dict create A [dict get $channel frame] B $frame_unlocked] $frame
  hook $frame_inv [dict create A $frame] $frame_n
  foreach iterm [dict get $channel moved] {
    join_pin $iterm $frame_n
  }

  # sticky bits, mask and the status register's frame error, counted while locked, into the decision
  set overflow_tap [tap $bits_nand [dict get $channel overflow]]
  set underflow_tap [tap $bits_nand [dict get $channel underflow]]
  set sticky_tap [tap $mask_nand [dict get $channel frame_sticky]]
  set mask_tap [tap $mask_nand [dict get $channel mask_n]]
  set status_tap [tap $final [dict get $channel frame_status]]
  set bits [new_net lane_fault_bits_$k]
  set mask [new_net lane_fault_mask_$k]
  set clear [new_net lane_fault_clear_$k]
  set exclude [new_net herald_exclude_$k]
  hook $bits_nand [dict create A $overflow_tap B $underflow_tap] $bits
  hook $mask_nand [dict create A $sticky_tap B $mask_tap] $mask
  hook $clear_nor [dict create A $bits B $mask] $clear
  hook $final [dict create A1 $clear B1 $status_tap B2 $decision_unlocked] $exclude
  join_pin [$decision findITerm B] $exclude
  puts "exclude: channel $k taps [$overflow_tap getName], [$underflow_tap getName], [$sticky_tap getName], [$mask_tap getName], [$status_tap getName]"
}

# each decision gate on its own channel's exclusion, the mask net on its other loads
dict for {k channel} $channels {
  set exclude [$block findNet herald_exclude_$k]
  if {[[[dict get $channel decision] findITerm B] getNet] ne $exclude || [llength [$exclude getITerms]] != 2} {
    eco_fail "channel $k: the decision gate is not on herald_exclude_$k alone"
  }
  if {[llength [[dict get $channel mask] getITerms]] != [llength [dict get $start_pins herald_mask_$k]] - 1} {
    eco_fail "channel $k: herald_mask_$k has not lost the decision gate alone"
  }
}

# the ECO's nets
set eco_nets [concat [dict keys $start_pins] $new_nets]
foreach name [dict keys $start_pins] {
  if {[pins_of [$block findNet $name]] eq [dict get $start_pins $name]} {
    eco_fail "net $name was touched but keeps its pins"
  }
}
puts "exclude: [llength $eco_nets] nets of the ECO, [llength $new_nets] of them new, [llength [lsearch -all $eco_nets spare_*]] tie nets"

# Every other net is made special, its wires turned into special wires, so that the router keeps
# off them and leaves them where they are. Their wiring is taken from the start DEF afterwards.
proc hold_other_nets {eco_nets} {
  set block [ord::get_db_block]
  set held 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $eco_nets} {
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
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "exclude: $held nets held"
}
hold_other_nets $eco_nets
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# route the ECO's nets alone. a further call of the detailed router goes on from its wires; a spare
# that the router cannot reach, that a violation names or that stands nearest one, is written to the
# replaced list and the stage is run again without it
proc used_spare_near {x y} {
  global used
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nearest ""
  foreach name [dict keys $used] {
    lassign [inst_center [$block findInst $name]] cx cy
    set d [expr {hypot($cx - $x * $dbu, $cy - $y * $dbu) / $dbu}]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest $name
      set nearest_distance $d
    }
  }
  if {$nearest eq "" || $nearest_distance > 3.0} {
    return ""
  }
  return $nearest
}

lassign [split $routing_layers -] bottom_layer top_layer
set_routing_layers -signal $routing_layers
global_route
set names {}
for {set call 1} {$call <= 3} {incr call} {
  set log ""
  set status [catch {
    with_output_to_variable log {
      detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/eco_drc.rpt
    }
  } message]
  puts -nonewline $log
  if {$status} {
    if {![regexp {No access point for (spare_[A-Za-z0-9_]+)/} "$log $message" -> name]} {
      eco_fail "routing stops: $message"
    }
    set names [list $name]
    break
  }
  set stream [open $out/eco_drc.rpt]
  set text [read $stream]
  close $stream
  set violations [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  puts "exclude: detailed route call $call, [expr {[llength $violations] / 6}] violations"
  if {![llength $violations]} {
    break
  }
  if {$call < 3} {
    continue
  }
  foreach {all sources x0 y0 x1 y1} $violations {
    set named [regexp -all -inline {inst:(spare_[A-Za-z0-9_]+)} $sources]
    if {![llength $named]} {
      set near [used_spare_near [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      if {$near eq ""} {
        eco_fail "a violation far from every used spare: $sources at $x0 $y0"
      }
      set named [list inst:$near $near]
    }
    foreach {match name} $named {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
}
if {[llength $names]} {
  set stream [open $::env(EXCLUDE_REPLACED) a]
  foreach name $names {
    puts $stream $name
    puts "exclude: replace $name, [dict get $used $name]"
  }
  close $stream
  exit 3
}
puts "exclude: the ECO's nets routed clean, [llength $replaced] spares replaced before"

# records: the ECO's nets and the used spares
set stream [open $out/eco_nets.tsv w]
puts $stream "# generated by make exclude-final from the ECO's routing session by flow/pnrc_top/exclude_eco.tcl"
puts $stream [join {net change added removed} \t]
foreach name [lsort $eco_nets] {
  set now [pins_of [$block findNet $name]]
  set was [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  set added {}
  foreach pin $now {
    if {$pin ni $was} {
      lappend added $pin
    }
  }
  set removed {}
  foreach pin $was {
    if {$pin ni $now} {
      lappend removed $pin
    }
  }
  set change [expr {$name in $new_nets ? "new" : ([string match spare_* $name] ? "tie" : "rewired")}]
  puts $stream [join [list $name $change [expr {[llength $added] ? [join $added " "] : "-"}] \
    [expr {[llength $removed] ? [join $removed " "] : "-"}]] \t]
}
close $stream
set stream [open $out/eco_cells.tsv w]
puts $stream [join {instance cell cluster x_um y_um use inputs output} \t]
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts $stream [join [list $name [dict get $spares $name cell] [dict get $spares $name cluster] [um $x] [um $y] \
    [dict get $used $name] [join $inputs " "] [[[$inst findITerm [output_pin $inst]] getNet] getName]] \t]
}
close $stream
puts "exclude: [dict size $used] spares used in [llength [lsort -unique [lmap name [dict keys $used] { dict get $spares $name cluster }]]] clusters"
write_def $out/eco_scratch.def
