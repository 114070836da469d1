# a query in the constraints that finds nothing stops the flow, since the constraint it feeds would
# silently vanish
with_output_to_variable constraint_log {
  read_sdc constraints/$top.sdc
}
puts -nonewline $constraint_log
set unmatched [regexp -all -inline -line {^.*not found.*$} $constraint_log]
if {[llength $unmatched]} {
  error "constraints: [llength $unmatched] queries match nothing, first: [lindex $unmatched 0]"
}
