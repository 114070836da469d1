source flow/pnrc_top/settings.tcl
source flow/pnrc_top/layout_dir.tcl
set_thread_count $::env(THREADS)

read_db $layout_dir/final.odb
write_abstract_lef $layout_dir/views/$top.lef
