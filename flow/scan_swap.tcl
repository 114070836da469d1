# every flop becomes its mux-D scan twin in place. the twin has the same D, clock and inverted
# output, so the function is unchanged while scan_en is low. SI is left open until the chains are
# stitched by location after global placement
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped registers swapped to scan twins"

set plain [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]
if {[llength $plain]} {
  error "scan: [llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
