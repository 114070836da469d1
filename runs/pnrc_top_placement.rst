First placement of pnrc_top
===========================

These runs placed the top level with ``make top-views top-placed top-image``
against the partition as placed by ``make chan-placed`` (53.568 x 85.050 um).
The partition is read as an abstract written from its placed database and as
a timing model of that database for each corner, and the SRAMs by their
single Liberty view, so every timing figure below is an estimate. Timing is
at SS with 5% OCV, 27 ps setup uncertainty and ideal clocks, from
estimate_parasitics -placement. The picture of the last run is
pnrc_top_placed.png.

Outline
-------

With the measured partition the outline is set by the height of the boundary
column (four SRAMs, three spacings and two halos) plus 12 rows, not by the
partition or by the area. The strip is kept at 4:1, so the top is filled well
below the specification's 52%.

.. list-table:: Outline of the last run
   :header-rows: 1

   * - Quantity
     - Value
   * - rows for the tallest column, the columns' width, the area
     - 370, 349, 345
   * - die
     - 408.240 x 102.060 um
   * - core
     - 406.080 x 99.900 um
   * - widest gap without rows
     - about 2.5 um
   * - utilization outside the partitions (cells, taps and SRAMs)
     - 43.2%

Power grid
----------

The first grid gave each SRAM only the M5 straps of its macro grid (0.12 um
at a 5.376 um pitch) and joined them to the top's M6 straps. The drop
analysis of the placed top, fed from bumps on a 50 um grid of each rail, put
the worst node on u_bnd0.u_macro. Wider M5 straps alone cut off the VSS straps
of u_hist0, u_hist1 and u_tpl, over which the top's M7 pitch left no VSS
strap. The macro grid now carries its own M6 and M7 straps, and the top's M5
pitch was halved for the densest rows at the centre.

.. list-table:: Static drop estimate (top cells and SRAMs only)
   :header-rows: 1

   * - Grid
     - SRAM power
     - VDD
     - VSS
   * - macro M5 only
     - Liberty
     - 4.96%
     - 5.31%
   * - wider macro M5, macro M6
     - Liberty
     - 2.46%
     - 19.20%
   * - macro M5, M6 and M7
     - Liberty
     - 2.02%
     - 2.48%
   * - as above, top M5 at 5.376 um
     - 3 and 6 mW
     - 1.30%
     - 1.87%
   * - last run
     - 3 and 6 mW
     - 1.52%
     - 1.45%

The partitions' models carry no power, so their current through the M8 and M9
mesh is missing from these figures, and the flow's M8 and M9 resistances are
lower than sign-off's. The ir check of sign-off has not been run.

Histogram engines
-----------------

The worst path ran from u_hist3.u_macro/rd_out through the saturating
increment back to its own wd_in, at -358 ps. The read data also feeds the
software read path at the centre, and the placer had pulled the increment
logic towards it, with five buffers on each side::

  239.8  239.8 v u_hist3.u_macro/rd_out[91] (fakeram_256x128)
   48.6  288.4 v rebuffer1899/Y (BUFx2_ASAP7_75t_L)
  ...
   37.6 1169.2 v rebuffer7994/Y (BUFx2_ASAP7_75t_L)
    0.6 1169.8 v u_hist3.u_macro/wd_in[88] (fakeram_256x128)

The logic that drives only an SRAM's inputs, traced back to the first
registers, is now held in a region between the partition and its SRAM.
Taking the whole input cone moved logic shared by several SRAMs into one
region, and legalization then moved cells up to 369 um (worst slack
-1313 ps), so shared logic is left free.

.. list-table:: Histogram paths
   :header-rows: 1

   * - Run
     - Worst wd_in slack
     - WNS
     - TNS
   * - no region
     - -358 ps
     - -358 ps
     - -1502 ps
   * - whole input cones
     - -1144 ps
     - -1313 ps
     - -55340 ps
   * - cones used by one SRAM only
     - -107 ps
     - -399 ps
     - -2673 ps
   * - same, with more area allowed to repair
     - met
     - -396 ps
     - -1652 ps

Control domain
--------------

Without a region the 247 registers on ctl_clk were placed at the centre, next
to the memory access unit, 200 um from their pins. They are now held at the
west end, as the floorplan plans, so that the ctl_clk tree stays local. The
register read path then crosses the strip from the partitions' status pins,
and the total negative slack grew from -1652 ps to -1698 ps.

Last run
--------

.. list-table:: Figures of the last run
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (black-box partitions)
     - 6,688
   * - placed cells, taps left out
     - 14,035
   * - WNS, TNS (setup, SS)
     - -405.8 ps, -1726.5 ps
   * - worst hold slack (ideal clocks)
     - 24.0 ps
   * - global placement overflow
     - 0.089
   * - wall time: global placement, repair, detailed placement
     - 10.7 s, 19.2 s, 5.4 s

.. list-table:: Endpoints that miss
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst
     - Cause
   * - scan_out of the partitions' chains
     - 5
     - -405.8 ps
     - half a core period for 350 um from u_chan2 and u_chan3 to the west pins
   * - scan_in into the partitions
     - 2
     - -257.4 ps
     - as above, in the other direction
   * - u_core_registers.response_data
     - 1
     - -111.4 ps
     - u_chan3/sts_lane_up is read across the strip without a register
   * - u_core_registers.sticky
     - 2
     - -60.1 ps
     - as above
   * - u_reset.u_ctl_sync.stage1
     - 1
     - -31.4 ps
     - set_max_delay of 888.9 ps against an input delay of 888.9 ps
   * - u_hist*.u_macro/wd_in
     - 2
     - -21.1 ps
     - read-modify-write in one cycle
   * - u_frame_phase.release_phase
     - 2
     - -16.0 ps
     - partition status read across the strip without a register
   * - u_memory_access.row
     - 2
     - -7.2 ps
     -

The partitions' status outputs reach 280 ps of slew at their pins. A global
route of the placed database, outside the flow, ended without overflow
(445 mm of wire). The early sign-off run gave SIGNOFF PARTIAL (lock,
placement, constrained, exceptions and sdc passed) once the configuration
named the partition's LEF and its three Liberty models.
