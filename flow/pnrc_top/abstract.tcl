source flow/pnrc_top/settings.tcl
set_thread_count $::env(THREADS)

read_db build/$top/final.odb
write_abstract_lef build/$top/views/$top.lef
