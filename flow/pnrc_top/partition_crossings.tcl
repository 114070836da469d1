# partition crossings
# The partition's own bounds on its lane crossings are applied to each copy, with the copy's lane
# clock. They are the partition's exceptions, and carry its reasons.
foreach partition $partitions {
  set lane_clocks [get_property [get_pins $partition/fclk] clocks]
  if {[llength $lane_clocks] != 1} {
    error "crossings: $partition/fclk carries [llength $lane_clocks] clocks, not one"
  }
  set lane [get_name [lindex $lane_clocks 0]]
  set pointer_sync [get_cells "$partition/u_buffer.u_write_pointer_sync.stage1* $partition/u_buffer.u_overflow_sync.stage1* \
    $partition/u_buffer.u_write_reset_sync.stage1*"]
  # Gray-coded write pointer, the overflow level and the write side's reset into two-stage synchronizers
  set_max_delay $core_period_func -ignore_clock_latency -from [get_clocks $lane] -to $pointer_sync
  # no hold relation between the lane clock and core_clk
  set_false_path -hold -from [get_clocks $lane] -to $pointer_sync
  set buffer_words [get_cells $partition/u_buffer.g_entry*.word*]
  # a buffer word is read only once the synchronized write pointer shows it written
  set_max_delay $core_period_func -ignore_clock_latency -from $buffer_words -to [get_clocks core_clk]
  # the word is held until the read pointer has passed it
  set_false_path -hold -from $buffer_words -to [get_clocks core_clk]
  set lane_sync [get_cells "$partition/u_buffer.u_fclk_reset.stage1* $partition/u_buffer.u_read_pointer_sync.stage1*"]
  # the lane reset level and the Gray-coded read pointer into synchronizers on the lane clock
  set_max_delay $core_period_func -ignore_clock_latency -from [get_clocks core_clk] -to $lane_sync
  # no hold relation between core_clk and the lane clock
  set_false_path -hold -from [get_clocks core_clk] -to $lane_sync
}
