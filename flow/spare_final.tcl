# the spliced layout read back, checked and written as the level's final layout
source flow/libraries.tcl
set_thread_count $::env(THREADS)
read_physical_views
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_ROUTED)
set block [ord::get_db_block]

# spares stay as placed
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
set tie_nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
    incr tie_nets
  }
}
puts "spares: $spares spare cells and $tie_nets tie nets read back"

check_placement -verbose
source flow/check_supplies.tcl
check_antennas

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
