# scan repeaters
# The repeaters and the nets between them keep out of repair, which else strings buffers between
# them again.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_repeater* [$inst getName]]} {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}
