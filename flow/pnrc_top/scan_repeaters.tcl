# scan repeaters
# The repeaters and the nets between them keep out of repair, which else strings buffers between
# them again. The net from a scan input pin to its first repeater stays free, so that hold repair
# can pad a short chain input there.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_repeater* [$inst getName]]} {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set inputs [lmap port [$net getBTerms] { expr {[$port getIoType] eq "INPUT" ? $port : [continue]} }]
    if {[llength $inputs]} {
      unset_dont_touch [get_nets [$net getName]]
    } else {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}
