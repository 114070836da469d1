source flow/libraries.tcl
read_physical_views
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(LAYOUT)

# via resistances
# The technology LEF gives the cuts no resistance. The platform's RC settings give each cut's
# resistance in kilohms, which the extraction needs in ohms on the cut layer, as sign-off sets it.
set tech [ord::get_db_tech]
set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    [$tech findLayer $name] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "extract: no via resistances in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: $cuts via resistances, [llength [[ord::get_db_block] getNets]] nets to $::env(SPEF)"
