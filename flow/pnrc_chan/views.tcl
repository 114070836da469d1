source flow/pnrc_chan/settings.tcl
set kit_corner [string toupper $::env(CORNER)]
set timing_corners [list view $kit_corner]
source flow/libraries.tcl
set_thread_count $::env(THREADS)

read_db $build/final.odb
read_spef $build/final.spef

# the driving cell names the slow library and would be counted into every arc of the model, so the
# model is written from a copy of the constraints without it. the copy keeps the derates, which go
# into the model's checks only: its delays are written without them, and the top derates those
set views $build/views
set name ${top}_[string tolower $kit_corner]
set source [open constraints/$top.sdc]
set lines [split [read $source] \n]
close $source
set copy [open $views/$name.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $views/$name.sdc

report_clock_latency
write_timing_model -library_name $name -cell_name $top $views/$name.lib
