source flow/libraries.tcl
set top $::env(DESIGN)
set build build/$top$build_suffix
read_db $build/placed.odb
set block [ord::get_db_block]

# the RTL ties the scan outputs low, so they leave the compared netlist, which holds scan_en low
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    $term disconnect
    odb::dbBTerm_destroy $term
  }
}

set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $build/equiv/in/placed.v
