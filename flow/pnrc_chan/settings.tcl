source flow/grade.tcl
set top pnrc_chan
set build build/$top$build_suffix

# floorplan
# the core was sized at RTL freeze for 58% of the expected placed area: synthesized cells, their
# scan twins and what the trees and repair add. the first routed pass measured 4.5% there, against
# the 15% planned. the outline then froze, at the grade's number of rows
set utilization 0.58
set growth 1.045
set core_margin 1.08
set width_step 0.432
set frozen_rows $chan_rows

# pins
set south_layer M5
set north_layer M5
set east_layer M4
set north_ports {core_clk core_rst_n cfg_*}
set east_ports {res_* sts_* scan_* test_mode}
set pin_depth 0.5

# capture rows and keep-out
set capture_rows 2
set slot_margin 0.162
set keep_out_rows 8

# power grid
# M4 runs along the rows, so its straps lie over a pair of rails, VSS then VDD, every 40 rows
set rail_width 0.018
set m4_width 0.12
set m4_pitch 10.8
set m4_offset 8.1
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 10.752

# scan
set chains {
  {core_clk scan_in[0] scan_out[0]}
  {fclk scan_in[1] scan_out[1]}
}
set scan_enable scan_en

# signal and supply layers
set signal_layers M2-M5
set supply_pin_layer M5

# placement
set place_density 0.65

# clock trees and repair
set timing_corners {slow SS fast FF}
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_buffer_cell BUFx12f_ASAP7_75t_L
set gate_step 10
set clock_wire_layer M5
set lane_delay_cell HB4xp67_ASAP7_75t_L
set setup_margin 15
set hold_margin 10

# routing
# the tops reach into the partition on an edge's pin layer within top_edge_strip of that edge, and
# within top_supply_clearance of each supply pin, where their mesh lands
set top_edge_strip 1.0
set top_supply_clearance 0.2
# the trees keep to the two upper layers, as their wire estimate assumes. fill is of both
# threshold voltages, whose implants a filler must continue
set clock_layers M4-M5
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

# spare cells
# clusters start on a grid of three columns and six rows above the lane band, and more are added
# until every core_clk register lies within spare_cover of one (the specification's bound is 15 um).
# the lane band holds the capture rows, the keep-out, the lane delay row and one row above it
set spare_grid {3 6}
set spare_cover 13.0
set spare_lane_rows 12
set spare_net_halo 1.0
set spare_search 5.0
set spare_least_share 0.017
