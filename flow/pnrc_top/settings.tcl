source flow/grade.tcl
set top pnrc_top
set build build/$top$build_suffix

# partition views
# The 1.125 GHz tops were laid out with release 1.2's partition abstract and timing models, which
# stay the layout stages' input so that their databases rebuild unchanged. Timing that is judged or
# handed off reads the routed partition's own models, unless PARTITION_VIEWS names another folder.
set partition_master pnrc_chan
set layout_views_dir $partition_layout_views
if {[info exists ::env(LAYOUT_VIEWS)] && $::env(LAYOUT_VIEWS) ne ""} {
  set layout_views_dir $::env(LAYOUT_VIEWS)
}
set partition_build build/pnrc_chan$build_suffix
set views_dir $partition_build/views
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
  set views_dir $::env(PARTITION_VIEWS)
}

# memories
set histogram_master fakeram_256x128
set boundary_master fakeram7_128x64
set template_master fakeram_256x64

# floorplan
# The outline is a strip of four to one. The growth is that of the first routed top, which took the
# synthesized cells and their scan twins (1,175.7 um2) to 2,993.5 um2 of cells and taps, with a
# little kept in hand.
set aspect 4.0
set utilization 0.52
set growth 2.65
set core_margin 1.08
set row_height 0.27

# least widths of the strips of rows beside the macros, and the rows under the partitions
set west_rows $top_west_rows
set engine_rows 6.0
set decision_rows 17.04
set lane_rows 10

# macros
# Blocks sit on a grid of 0.432 um across and 0.048 um up, which is common to the sites and to
# the M4 and M5 tracks, so that every macro and partition pin lies on a track of the top.
# The SRAMs stand on the south edge of the core, as the partitions do, with the full halo only to
# the north. The boundary SRAMs are stacked with small gaps, since four of them are taller than a
# histogram SRAM and its halo.
set halo 2.0
set side_halo 1.0
set macro_spacing 0.48
set channel_limit 10.0
set channel_step 0.5
set x_grid 0.432
set y_grid 0.048

# pins
set edge_layer_south M5
set edge_layer_north M5
set edge_layer_west M4
set north_ports {core_clk core_rst_n pump_marker herald_word[*]}
set north_pitch 0.576
set west_ports {ctl_clk ctl_rst_n s_axi_*}
set test_ports {scan_en test_mode scan_in[8] scan_in[9] scan_out[8] scan_out[9]}
set scan_pin_offset 1.5
set scan_pin_pitch 0.576
set control_clock ctl_clk
set pin_depth 0.5

# routing
# M1 is left to the cells' own pins.
set routing_layers M2-M7
set partition_layers {M1 M2 M3 M4 M5}
set partition_edge 1.0
set partition_pin_edges {M4 {east} M5 {south north}}
set supply_clearance 0.2
set supply_pin_layer M9

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.376
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 21.504
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 5.376
set macro_m5_width 0.216
set macro_m5_pitch 2.688
set macro_m6_width 0.288
set macro_m6_pitch 5.4
set macro_m7_pitch 5.376
set partition_stack_cuts 7

# drop estimate and bumps
# Bumps of the two rails alternate on a 25 um grid, so each rail has one every 50 um.
set bump_pitch 25
set bump_size 16
set bump_row_spacing 50
set bump_first_x 17.5
set sram_power {fakeram7_128x64 0.003 fakeram_256x64 0.003 fakeram_256x128 0.006}

# scan
set chains {
  {core_clk scan_in[8] scan_out[8]}
  {ctl_clk scan_in[9] scan_out[9]}
}
set scan_enable scan_en

# placement
# Repair keeps to the cells that synthesis was allowed. The delay cells and the weakest sizes are
# left for hold repair after the clock tree.
set place_density 0.6
set scan_repeater_cell BUFx12f_ASAP7_75t_L
set scan_repeater_spacing 120
# Each lane pin gets the same port buffer, and each data and frame pin the same delay chain behind
# it, so that data keeps its place against fclk at every corner. The chain covers the partition's
# hold at its lane pins in scan mode, where the data may change with the clock edge. Of the chains
# tried at placement, six LVT buffers cost the least setup at SS for the hold gained at FF (about 55
# ps of hold for 126 ps of setup, against 3 ps of setup for each ps of hold with the delay cells).
set lane_port_buffer BUFx2_ASAP7_75t_R
set lane_delay_cells [lrepeat 6 BUFx2_ASAP7_75t_L]
set strip_least 2.0
set strip_reach 10.0
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# clock trees and repair
# The trunk runs 2 um under the core's north edge, above every partition and SRAM.
set clock_buffer_cell BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set trunk_depth 2.0
set partition_feed_height 1.0
set tree_skew 20
set handshake_pins {u_handshake.*/CLK}
set branch_step 15
# A partition's registers lie behind its clock pin by 95 to 126 ps in its slow model, so its pin is
# balanced as if they lay 110 ps behind, and they are clocked with the top's registers.
set partition_latency 110
# Each SRAM's clock gate stands 1.5 um west of the SRAM's clock pin and its feed 2 um further.
set sram_gate_offset 1.5
set sram_feed_offset 3.5
set sram_neighbourhood 40
set hold_dont_use {*x1p*_ASAP7*}
set setup_margin 15
set hold_margin $top_hold_margin
# The placement estimate put a scan enable net 12% under the slew that sign-off extracted.
set slew_margin 25
set scan_enable_buffer BUFx6f_ASAP7_75t_L
set scan_enable_drive 6

# routing and fill
# The trunk and trees keep to the upper layers, as their wire estimate assumes. Fill is of both
# threshold voltages, whose implants a filler must continue.
set clock_layers M4-M7
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

# spare cells
# Each unit gets a cluster among its registers, inside the placement region that holds most of
# them, and more are added until every register lies within spare_cover of one (the
# specification's bound is 20 um) or no cluster fits near it. A cluster's cells stand within
# spare_search of its aim. Units are found by their registers' names. No spare cell stands on a
# lane wire's shape; a halo would close the lane rows under the partitions to every cluster.
set spare_units {
  axi         {^(u_axi|u_ctl_registers|u_core_registers)\.}
  loader      {^u_loader\.}
  classifier0 {^g_channel\\?\[0\\?\]\.u_classifier\.}
  classifier1 {^g_channel\\?\[1\\?\]\.u_classifier\.}
  classifier2 {^g_channel\\?\[2\\?\]\.u_classifier\.}
  classifier3 {^g_channel\\?\[3\\?\]\.u_classifier\.}
  histogram0  {^g_channel\\?\[0\\?\]\.u_histogram\.}
  histogram1  {^g_channel\\?\[1\\?\]\.u_histogram\.}
  histogram2  {^g_channel\\?\[2\\?\]\.u_histogram\.}
  histogram3  {^g_channel\\?\[3\\?\]\.u_histogram\.}
  tracker     {^u_bin_tracker\.(?!herald_word)}
  decision    {^u_bin_tracker\.herald_word}
}
set spare_cover 18.0
set spare_net_halo 0.0
set spare_search 5.0
set spare_least_share 0.017

# region members by place
# The legalizer keeps every cell outside a region out of it, and moves a cell that the global placer
# or a repair left there to the nearest free rows outside, which are the lane rows. A grade that
# reserves those has each such cell join the group of the region where it stands first.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      if {[string match lanes_* [$region getName]]} {
        continue
      }
      set box [lindex [$region getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

if {$reserve_lane_rows && [info commands detailed_placement] ne "" && [info commands legalize_cells] eq ""} {
  rename detailed_placement legalize_cells
  proc detailed_placement {args} {
    puts "legalize: [join_regions] cells join the region where they stand"
    legalize_cells {*}$args
  }
}
