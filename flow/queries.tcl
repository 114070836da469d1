proc sort_ports {ports} {
  set keyed {}
  foreach port $ports {
    set name [get_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  return [lmap entry [lsort -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc scan_twin {master} {
  if {[regexp {^DFFHQN(x[123]_ASAP7_75t_L)$} $master -> size]} {
    return SDFH$size
  }
  if {[regexp {^DFFLQN(x[123]_ASAP7_75t_L)$} $master -> size]} {
    return SDFL$size
  }
  return ""
}

proc is_scan_register {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc is_falling {inst} {
  regexp {^(SDFL|DFFLQN)x} [[$inst getMaster] getName]
}

# the registers whose D pins a net reaches, through any buffers that repair or the lane delays put in
proc capture_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [is_scan_register $inst]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[capture_registers [$out getNet]]
        }
      }
    }
  }
  return $found
}
