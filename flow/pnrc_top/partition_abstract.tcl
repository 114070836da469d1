source flow/pnrc_top/settings.tcl
set_thread_count $::env(THREADS)

read_db build/$partition_master/placed.odb
write_abstract_lef $views_dir/$partition_master.lef
