source flow/pnrc_chan/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/final.odb
write_abstract_lef $build/views/$top.raw.lef
