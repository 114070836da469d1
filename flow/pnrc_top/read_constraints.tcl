# The make rule can name a draft of the constraints in SDC_FILE. A query that finds nothing stops
# the flow, as at the partition.
set sdc_file constraints/$top.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc_file $::env(SDC_FILE)
}
with_output_to_variable constraint_log {
  read_sdc $sdc_file
}
puts -nonewline $constraint_log
set unmatched [regexp -all -inline -line {^.*not found.*$} $constraint_log]
if {[llength $unmatched]} {
  error "constraints: [llength $unmatched] queries match nothing, first: [lindex $unmatched 0]"
}
