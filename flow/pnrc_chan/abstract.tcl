source flow/pnrc_chan/settings.tcl
set_thread_count $::env(THREADS)

read_db $build/final.odb

# the routing blockages keep the partition's own router out of the edge strips and supply columns
# where a top reaches its pins and lands its mesh, and off the tops' metal. They are not drawn, and
# written as obstructions they would close those strips to the top's router too, which then drops
# vias onto the pins inside the partition
set block [ord::get_db_block]
set blockages 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr blockages
}
puts "abstract: $blockages routing blockages left out"

write_abstract_lef $build/views/$top.raw.lef
