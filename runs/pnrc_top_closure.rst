Closure of the thin margins and the first clean make signoff
============================================================

Both levels had passed sign-off (pnrc_chan at 872f9ae, pnrc_top at cb3e115),
but three margins only just passed and each had a cause that could be read
at its path. This record covers the fixes, each judged on the routed top, and
the first ``make signoff`` from a clean checkout with an empty build folder
(commit e941b9c), which rebuilt both levels to GDS, ran ``signoff run`` in full
at both levels and the project's own checks, and passed in 32 minutes.

Extraction
----------

The flow extracted its routed layouts with the layout tool's own command,
and the final repair worked on those figures. On the same partition layout
(872f9ae), that extraction gave a median of 17% more capacitance per net
than sign-off's, with no resistance in the vias, whose resistance the layout
tool guesses from their sizes. Sign-off extracts with the open tools from the
DEF and first sets each cut's resistance to the platform's value (17.2 ohm
on V1 to V3 down to 6.3 ohm on V8).

.. list-table:: Net parasitics of the partition against sign-off's (median ratio over 15,894 nets)
   :header-rows: 1

   * - Extraction
     - Capacitance
     - Resistance
   * - the layout tool's, as the flow used it
     - 1.17
     - 0.98
   * - the open tools', without via resistance
     - 1.00
     - 0.34
   * - the open tools', with the platform's via resistances (flow/extract.tcl)
     - 1.00
     - 1.00

flow/extract.tcl now extracts the routed and final layouts of both levels
in that way. Its SPEF equals sign-off's own, line for line past the header,
at both levels. The last repair therefore works on sign-off's figures. On the
layout of cb3e115 the flat setup at SS fell from +6.6 ps with the flow's
extraction to +0.8 ps with sign-off's, on the same path.

Scan pins beside the lanes
--------------------------

With sign-off's parasitics the worst flat path at SS ran from scan_in[6] on
the west edge to the first register of u_chan3's core_clk chain. The
partition's scan pins stand on its east edge 14 to 18 um above the core's
south edge, so the route crossed about 365 um of the strip through six
buffers and took 335 ps of the 341 ps left by half a cycle of input delay.

::

   444.5  846.1 v input external delay
    13.9  860.0 v scan_in[6] (in)
    32.2  892.2 v scan_repeater11049/Y (BUFx12f_ASAP7_75t_L)
   ...
    56.0 1180.7 v u_chan3/hold1960/Y (HB2xp67_ASAP7_75t_R)
          6.6   slack (MET)

Each partition's eight scan ports of the top now stand on the south edge
1.5 um east of the partition, below its scan pins (flow/pnrc_top/floorplan.tcl,
section scan pins beside their lanes). The partitions were balanced as if
their registers lay 90 ps behind their clock pin so that this path gained
setup. With the route gone they are balanced at 110 ps, the middle of the
partition's 95 to 126 ps, and their registers are clocked with the top's.

ctl_clk
-------

The tree builder balances a clock gate's own clock pin against the
registers, so the AXI staging registers behind ctl_clk's gates were clocked
a gate and a buffer later than the other port registers (82.4 ps of port
skew at SS against 88.9 ps). The root delay then stopped at its limit of 16
buffers, 63 ps short of core_clk at the handshake registers in the flow's
estimate. flow/pnrc_top/clock.tcl now lengthens every gate's branch and every
leaf buffer's registers to the latest of them (11 branches to 192.3 ps),
then delays the root with up to 40 buffers. The log of e941b9c reads::

   clock: 11 ctl_clk branches lengthened to 192.3 ps
   clock: control at 430.9 ps against 441.9 ps, 15 buffers added

Results
-------

.. list-table:: Before (cb3e115) and after (e941b9c, clean make signoff)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pnrc_top setup at SS, sign-off
     - +35.0 ps
     - +29.9 ps, into the histogram SRAM of channel 3
   * - pnrc_top hold at FF, sign-off
     - +9.6 ps
     - +7.4 ps, s_axi_araddr[15] into the AXI slave
   * - flat setup at SS (make top-flat)
     - +6.6 ps (+0.8 ps with sign-off's extraction)
     - +29.9 ps
   * - flat hold at FF
     - +10.1 ps
     - +7.3 ps
   * - core_clk at the registers, flat at SS
     - 339.5 to 418.2 ps
     - 371.9 to 443.1 ps
   * - core_clk skew, flat at SS, TT, FF
     - 78.7, 59.7, 49.4 ps
     - 71.2, 51.2, 51.8 ps
   * - ctl_clk port skew at SS, sign-off
     - 82.4 ps
     - 11.7 ps
   * - static IR drop, VDD and VSS
     - 1.46% and 1.28%
     - 1.31% and 1.28%
   * - utilization outside the partitions
     - 49.2%
     - 49.4%

The worst setup path at SS now ends at the histogram SRAM's data input,
whose single typical view makes it an estimate. The hold figure is the
AXI input path, which the routed repair leaves as it finds it once it meets
hold. Raising the trunk target with the partitions' latency put the
insertion 25 ps higher, well inside 595 ps.

Not checked here: the two levels' timing models were compared with flat
timing separately (runs/timing_models.rst); the lane capture at the top's
pins has its own record (runs/pnrc_top_lanes.rst).
