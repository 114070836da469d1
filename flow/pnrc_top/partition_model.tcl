source flow/pnrc_top/settings.tcl
set_thread_count $::env(THREADS)

# One corner alone is loaded, since with several every model would take the slow clock-to-output.
# The cells are the partition's own choice of libraries, read here for the corner asked for.
set corner [string toupper $::env(CORNER)]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach group {SEQ_LVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_RVT SIMPLE_RVT AO_RVT OA_RVT} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_*.lib*] 0]
}
read_db build/$partition_master/placed.odb

# The driving cell of the partition's constraints names the slow library and would be counted into
# every arc, so the model is written from a copy without it.
set source [open constraints/$partition_master.sdc]
set lines [split [read $source] \n]
close $source
set name ${partition_master}_[string tolower $corner]
set model_sdc $views_dir/$name.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $copy
read_sdc $model_sdc

source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $name -cell_name $partition_master $views_dir/$name.lib
