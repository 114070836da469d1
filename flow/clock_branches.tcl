# mean clock arrival over a set of pins
proc mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    foreach item [get_property $pin clocks] {
      if {[get_name $item] eq $clock} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# A branch is lengthened by buffers put in ahead of its feed pins, one at a time, until the mean
# arrival at its own pins is within a step of the target.
proc lengthen {name feed_pins location target own_pins clock step {rounds 16}} {
  global clock_buffer_cell
  for {set round 0} {$round < $rounds} {incr round} {
    set own [mean_arrival $own_pins $clock]
    if {$target - $own < $step} {
      break
    }
    insert_buffer -load_pins $feed_pins -buffer_cell $clock_buffer_cell -location $location \
      -buffer_name ${name}_delay_$round -net_name ${name}_delayed_$round -load_pins_on_diff_nets
    estimate_parasitics -placement
  }
  puts [format "clock: %s at %.1f ps against %.1f ps, %d buffers added" $name $own $target $round]
}

proc location_of {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc on_clock {pin clock} {
  expr {$clock in [lmap item [get_property $pin clocks] { get_name $item }]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
