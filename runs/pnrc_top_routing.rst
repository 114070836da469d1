First routed pnrc_top
=====================

These runs took the top from its synthesized netlist to a routed GDS merged
with the partition's own GDS, with ``make top-final top-gds top-flat
top-utilization top-final-image``, against the routed partition (53.568 x
77.490 um) as ``make chan`` builds it. The partition enters the layout flow as
its abstract and its timing model of each corner, and the SRAMs by their
single Liberty view, so the flow's figures are estimates. The flat figures
below come from the project's own check, which reads the final netlists and
extractions of both levels. The picture of the last run is
pnrc_top_final.png.

Outline
-------

The four boundary SRAMs are 86.4 um high together, taller than a histogram
SRAM and its halo (86 um), so the column of four sets the least height at 333
rows once the 12 rows above it are dropped and the SRAMs stand on the core's
south edge. At 4:1 the columns' width asks for 338 rows and the area at 52%
for 356, so the area sets the outline and both figures hold. The first pass
sized the area from the growth of the first placement (1.98) and came out at
55.2% after routing. The growth is now that of that routed pass (2.55), with a
little in hand.

.. list-table:: Outline
   :header-rows: 1

   * - Run
     - Growth
     - Die
     - Utilization outside the partitions, routed
   * - first placement (placed partition, 85.050 um)
     - 1.15
     - 408.240 x 102.060 um
     - 43.2% (placed)
   * - routed partition, first pass
     - 1.98
     - 385.344 x 96.390 um
     - 55.2%
   * - last run
     - 2.65
     - 393.120 x 98.280 um
     - 51.1%

The widest gap without rows is about 2.5 um.

Clock trees
-----------

core_clk runs from its pin to a root buffer at the middle of the strip, then
halves the strip three times, so that eight taps stand at the middles of its
eighths behind the same buffers and length of wire. The top's registers hang
on the tap of their eighth, the clock gates one level up, and each partition
on its quarter through a buffer of its own. The tree builder then builds only
the trees below the taps and gates (``-clk_nets``). The SRAM clock pins are
taken off before the tree and each gets a feed from its tap afterwards.

With the trees alone the top's registers spread from 199 to 342 ps at SS (tap
trees 205 to 302 ps, gated trees 199 to 342 ps, partition pins 163 to
190 ps). Each branch is now lengthened at its root, one buffer at a time, to the
latest branch, a partition counted at its pin plus the 110 ps of its slow
model. Each SRAM is lengthened to the registers within 40 um of it, and
ctl_clk to core_clk at the handshake registers (15 buffers).

.. code-block:: text

   clock: clock_tap_1 at 333.2 ps against 334.9 ps, 7 buffers added
   clock: clock_u_chan2 at 211.7 ps against 224.9 ps, 2 buffers added
   clock: clock_u_hist3 at 332.6 ps against 333.4 ps, 8 buffers added
   clock: control at 336.4 ps against 339.7 ps, 15 buffers added

.. list-table:: core_clk at the 9,858 registers of the top and the four
   partitions (make top-flat, final netlists and extraction of both levels)
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
   * - SS
     - 292.6 to 340.7 ps
     - 48.1 ps
   * - TT
     - 215.4 to 250.3 ps
     - 34.9 ps
   * - FF
     - 172.4 to 203.3 ps
     - 30.9 ps

The SRAMs were first hung on the nearest leaf of a tap. The taps of three
eighths drive no register that is not behind a clock gate, so u_hist3 took a
leaf 140 um away, was clocked at 466 ps against about 300 ps around it, and
its read-modify-write missed by 511 ps. A gated leaf cannot serve, since it
stops.

Scan ports
----------

Repair strung 11 to 21 small buffers along each partition chain to the west
pins. Each of these nets is now buffered once in every strip of rows that it
crosses, at the height of the partition's pin, and kept from repair. In
functional mode the partitions' chains then read at SS (flow, extracted, with
the partitions' models):

.. list-table:: Partition chain ports at SS
   :header-rows: 1

   * - Port
     - Partition arc
     - Top path
     - Slack
   * - scan_out[6], u_chan3
     - 326.5 ps clock to pin
     - 292.5 ps, 6 repeaters
     - -93.0 ps
   * - scan_out[4], u_chan2
     -
     -
     - -80.3 ps
   * - scan_in[6], u_chan3
     - -27.4 ps setup at the pin
     - 242.4 ps, 6 repeaters
     - -44.8 ps
   * - scan_in[4], u_chan2
     -
     -
     - +1.0 ps

The top cannot make up the rest. The partition's clock-to-scan_out arc holds
its 110 ps of clock latency and about 200 ps from its last chain register to
the pin. The last register of each core chain placed at scan_out[0] (arc at
most about 230 ps at SS), and the first at scan_in[0] (setup arc at least
45 ps better), would close all four ports.

Routing and ECO
---------------

Global routing on M2 to M7 ended with no overflow (494.0 mm). Design repair on
the global routes first buffered 29,164 nets, most of them against
neighbours that the partitions' abstracts do not show over their M6 and M7
(RSZ-9972), and the incremental route then overflowed on 161,208 gcell edges
(GRT-0232). Design repair is left out of that stage. In the ECO it put 1,721
buffers on the extracted routes and took the worst slack from -215.5 to
-400.8 ps, so the ECO now repairs timing alone: it touched 2 nets.
Detailed routing ended with 0 violations and check_wiring with 0 faults.

.. list-table:: Timing of the last run
   :header-rows: 1

   * - Reading
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - flow, global routes, SS and FF
     - -212.9 ps
     -
     - -1.4 ps
   * - flow, final, SS and FF
     - -171.2 ps
     - -589.2 ps
     - +10.1 ps
   * - flat, func SS
     - -177.2 ps
     - -596.3 ps
     - +26.6 ps
   * - flat, func TT
     - -12.5 ps
     - -12.5 ps
     - +15.7 ps
   * - flat, func FF
     - +80.1 ps
     - 0
     - +10.0 ps
   * - flat, scan SS
     - +6.0 ps
     - 0
     - +26.6 ps
   * - flat, scan FF
     - +181.5 ps
     - 0
     - +10.0 ps

Besides the chain ports above, two paths miss at SS. The top's own core chain
(scan_in[8]) starts at g_channel[3].u_histogram.fetched[8] at the east end,
because the stitch orders the first band from east to west, as the partition
needs (-186.6 ps). The template store's read data crosses the strip in one
cycle to u_memory_access.row (-124.7 ps, 680 ps of wire and buffers).

Stage run times of the last run were about 3 s for the floorplan, 15 s for
global placement, 30 s for placement repair, 4 minutes for the trees and
their repair, 5 minutes for routing, 16 s for the ECO, 33 s for the GDS and
15 s for each flat session.

Checks
------

The flat check failed on a copy of the partition's extraction with every
resistance and capacitance twenty times larger:

.. code-block:: text

   flat: FAIL func FF: setup -9697.7 ps, hold -938.1 ps, core_clk insertion 1934.8 ps over 595, core_clk skew 1758.4 ps over 100

The utilization check failed on the floorplan's DEF (46.5%) and passes on the
final one (51.1%).

Sign-off
--------

``signoff run signoff/pnrc_top.toml --out build/signoff-top-full`` took 15
minutes:

.. code-block:: text

   SIGNOFF FAIL pnrc_top (not signed off): 19 passed; failed: equiv, rtl, structure, crossings,
   routing, ir, drc, slack, electrical, levels, record
   fail setup/func/SS: -0.17545 ns (at least 0), scan_in[8] to g_channel[3].u_histogram.fetched[8]$_DFF_P_/SI
   fail output_setup/func/SS: -0.07848 ns (at least 0), u_chan3/scan_out[0] to scan_out[6]
   fail hold/scan/FF: -0.029301 ns (at least 0), adc1_data[0] to u_chan1/adc_data[0]; 132 of 4727 endpoints miss
   fail port_buffers: 168 ports meet logic with no buffer or pad between
   fail rules/Lef58EolKeepOut/M4: 68, top wires at the partitions' east pins
   fail drop/VDD: 3.362 % (at most 2), 23.5 mV at u_bnd2.u_macro
   fail drop/VSS: 5.0193 % (at most 2), 35.1 mV at u_bnd0.u_macro
   fail rule/M6.W.2: 12 of 'Max. vertical width of M6 : 640nm' at (79.03, 76.68) and 11 more

LVS, clocks, grid, placement, macros, sdc, exceptions, constrained, gatesim,
power, bench, coverage and mutants passed. equiv and rtl failed on the scan
that the layout inserts, which the configuration now lists under
[[inserted]] as the partition's does. The run read the partition's run of DRC
and LVS alone, so levels failed; the configuration now names the partition's
full run, which judged the same GDS but did not pass.

Not run or not met
------------------

The lane pins in scan mode miss hold by 29 ps and have no buffer at the top,
because the partitions stand on the core's south edge with no rows under
them. The IR figures of the flow leave out the partitions' current, and the
top's drop is over its share at the boundary column. Hold into the SRAMs
was repaired with the rest; the worst SRAM input (u_bnd1.u_macro/wd_in[42])
keeps 16.6 ps over both corners in the flow's final timing.
