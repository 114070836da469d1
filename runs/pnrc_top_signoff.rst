Second routed pnrc_top and its sign-off
=======================================

The first full sign-off of the routed top (commit d8e0fe4) failed on eight
groups of checks, each listed in signoff/pending with its figure. This record
covers the fixes that followed and the runs that judged them. Each run is
``make chan`` or ``make top-final top-gds`` followed by ``signoff run`` on
the level's configuration. The partition enters the top as its abstract and
its timing model of each corner, and the SRAMs by their single typical view,
so the top's timing is an estimate in that sense.

Causes and fixes
----------------

The setup miss of -175 ps at SS ran from scan_in[8] on the west edge to the
first register of the top's core_clk chain, 390 um east. The stitching took
its first band from east to west. Each chain now runs its first band away
from its scan input, and the registers nearest the scan input and the scan
output move to the two ends of the chain. In the partition this shortened the
clock-to-scan_out arc of its model from 326 ps to 205 ps at SS, which also
cured the output miss of -78 ps at scan_out[6].

The template read path (-134 ps) ran from the template store at the west end
to the memory access unit's row register near the middle. Software reads of
the template store are now captured in the loader's configuration row
register first and reported done one cycle later. The bench, coverage and
mutants pass unchanged.

The 168 ports without a buffer and the scan-mode hold misses of -29 ps on the
132 lane pins had one cause: the partitions stood on the core's south edge,
so the top had no rows under their lane pins. The partitions now stand on 10
rows. Each lane pin gets one BUFx2 there, and each data and frame pin a chain
of six LVT BUFx2 behind it. Chains were compared on one lane at placement,
with the clock propagated:

.. list-table:: Delay chains behind the port buffer, u_chan0 at placement
   :header-rows: 1

   * - Chain
     - Setup at SS (ps)
     - Shift-mode hold at FF (ps)
   * - none
     - +223.1
     - -40.4
   * - HB4xp67 (RVT)
     - +101.6
     - 0.0
   * - two HB2xp67 (RVT)
     - +106.8
     - +0.8
   * - four BUFx2 (RVT)
     - +111.2
     - +2.5
   * - five BUFx2 (LVT)
     - +117.7
     - +5.9

The shift-mode hold is read as the functional hold less the 300 ps by which
the functional input delay exceeds the scan mode's. The LVT buffers give the
most hold for the setup that they cost, and six of them were taken.
buffer_ports covers the other ports.

The 76 end-of-line keep-out markers of the router stood at the partitions'
pin ends. The partition's abstract repeated each pin's own wire as an
obstruction on the pin, and the checker saw the top's net meet that
obstruction. A script now cuts the obstructions back by 0.1 um from each
signal pin on its layer. On the old routes, the router's checker run over the
partitions found the fclk markers with the old abstract and none with the cut
one (it did not report the M4 markers with either), and sign-off found no
marker on the new routes.

The 12 M6.W.2 markers (maximum M6 width 640 nm) were the M6 pads of the via
stacks from the partitions' M5 supply pins to the 1.6 um M8 straps, 1.536 um
tall. Each stack now keeps at most seven cuts, which leaves a 0.5 um pad.

The IR drop of 3.36% on VDD and 5.02% on VSS against 2% came from the M8 and
M9 straps, one of each rail every 21.6 um. Estimated on the floorplan with
sign-off's resistances, the SRAM powers that sign-off takes and 4.25 mW for
each partition, the drop was 4.23% and 6.20% at 0.63 V with the old mesh and
1.23% and 2.00% with straps every 5.4 um. Denser M7 straps changed nothing.

Results
-------

.. list-table:: Sign-off of the top
   :header-rows: 1

   * - Check
     - d8e0fe4
     - 2ea6e2b
   * - setup, func, SS
     - -175.5 ps (scan_in[8])
     - +2.7 ps (u_memory_access.access_data[51] to u_hist3)
   * - output setup, func, SS
     - -78.5 ps (scan_out[6])
     - +37.8 ps (scan_out[6])
   * - hold, func, FF
     - +10.0 ps
     - -4.1 ps (scan_in[1] to u_chan0/scan_in[1])
   * - hold, scan, worst corner
     - -29.3 ps on 132 lane pins
     - +10.3 ps at FF, no lane pin among the worst
   * - ports without a buffer
     - 168
     - 0
   * - slew, func and scan, SS
     - 0 over 0.32 ns
     - 3 scan-enable pins at 0.329 ns
   * - router markers
     - 76
     - 0
   * - DRC
     - 12 M6.W.2
     - 1 V4.S.1-2-3 at (282.08, 6.68)
   * - IR drop VDD and VSS
     - 3.36% and 5.02%
     - 1.29% and 1.26%
   * - levels
     - partition run not on this GDS
     - pass

The partition's own run on the restitched chains gave SIGNOFF PASS (setup
+35.0 ps at SS, hold +9.1 ps at FF, IR 0.61%, utilization 58.0%). In the second
top run, IR now counts the partitions' own power; 88.2 mW in all, 84.2 mW of it
in the SRAMs and partitions.

Three misses were left. The V4 spacing marker lay at the inner end of an M4
pin on u_chan2's east edge, where the top's router had dropped a via to M5
inside the partition, next to the partition's own via, which the abstract
does not show. The top now blocks M1 to M5 over each partition up to its
edges, except for 1 um along the edges whose pins are on that layer (M4 on
the east edge, M5 on the south and north edges), so that no via of the top
falls inside a partition. The scan-enable slew was left because design repair
ran with scan_en held by case analysis. It now runs with the test pins free.
The hold miss at scan_in[1] was on the net from the pin to its first scan
repeater, which was kept from repair with the repeaters. That net is now left
to hold repair.

Runs three to five
------------------

The third run (commit 69ec04e) cleared the V4 marker, the slew and the hold
miss, but the chain into u_chan3 now missed setup by 20.1 ps at SS, and the
router's checker showed eight end-of-line markers on M4 at the inner corners
of one east pin of each partition (res_sbin[4]), where the partition's own
wire turns down along the pin's inner end. The abstract's cut round each pin
was widened by 0.05 um at its sides, after which no obstruction lies within
0.045 um of a signal pin on its layer, and the fourth run showed no marker.

The two chains of u_chan3 cross 365 um of the strip, from the west pins to
the partition's east edge, within half a cycle (the specification's budget
for test ports in functional mode). Each was tried with a change of its
repeaters:

.. list-table:: Chains of u_chan3 at SS, sign-off's timing
   :header-rows: 1

   * - Run
     - Repeaters
     - scan_in[6] to u_chan3
     - u_chan3 to scan_out[6]
   * - second (2ea6e2b)
     - one in each strip
     - +2.7 ps or better (not the worst path)
     - +37.8 ps
   * - third (69ec04e)
     - one in each strip
     - -20.1 ps
     - +32.2 ps
   * - fourth (a709b20)
     - one in each strip, double-width M6 and M7
     - -7.5 ps
     - -25.4 ps
   * - fifth (not committed: a709b20 without the wide wires)
     - at least 120 um apart
     - +1.1 ps
     - -17.8 ps

The wide wires took detours of up to twice the nets' half perimeter, since
each needs its neighbouring tracks free between the power straps, and were
dropped. With repeaters at least 120 um apart, design repair put slew
buffers into the longer gaps of the output chains (six on scan_out[6]) but
only two on the input chain, so the inputs gained 20 ps and the outputs lost
50 ps. The sixth run keeps the wider spacing for inputs only. The fourth run
also missed the ctl_clk port skew (90.8 ps against 88.9 ps at two of its 96
port registers), which the third and fifth runs met.

Runs six to nine
----------------

The sixth run, with the wider spacing on the inputs only, still missed by
25.5 ps, and flat timing showed core_clk skew of 130.3 ps. Its insertion ran
up to 489.6 ps at one sink, the template store's clock pin, whose feed delays
had been legalized 78 um from the feed, and the trunk's target (427 ps) was set
by a histogram clock gate that stood 150 um from all of its 128 registers. The
seventh run moved every clock gate to the median of its registers before the
trees are built and put the SRAM feeds' delays at the legalized feed. The
target fell to 398.5 ps and the flat skew, the template store aside, to 57.6
ps, but 16 scan-enable pins now missed the slew limit (0.357 ns) and
scan_in[6] missed by 2.3 ps. In the eighth run the partitions were balanced as
if their registers lay 95 ps behind their pins, not 110 ps, which clocks them
about 15 ps after the top's registers, and design repair kept a 25% slew
margin. Its sign-off met every timing, electrical and layout check, with
scan_in[6] at +16.5 ps and scan_out[6] at +20.5 ps, but the four-state reset
check found scan_out[1] of the partition unknown after reset: with the chains
ending at the register nearest their scan output, the partition's fclk chain
ended on a buffer word and the top's chains on data registers. Chains now end
on the nearest register that reset clears.

.. list-table:: Ninth run (commit 6a3303d)
   :header-rows: 1

   * - Check
     - Result
   * - setup, func, SS
     - +18.2 ps (scan_in[6] to u_chan3), scan_out[6] +27.3 ps
   * - hold, worst corner
     - +9.1 ps or better at FF
   * - slew, SS
     - 14 scan-enable pins over 0.32 ns (worst 0.331 ns)
   * - flat timing, func SS (make top-flat)
     - -2.1 ps on scan_in[6] into u_chan3/sts_lane_up; skew 71.5 ps, insertion
       337.9 to 409.4 ps
   * - flat timing, func TT and FF, scan SS and FF
     - pass (skew 57.4 ps at TT and 50.6 ps at FF)
   * - scan shift and four-state reset (make checks)
     - pass, all ten chains and 33 control outputs of the top
   * - utilization outside the partitions
     - 49.6%

The slew misses were buffers that placement repair had left on the scan
enable tree, some in the lane rows under the partitions, a BUFx2 driving up to
140 um of wire. The clock stage now makes every buffer of that tree at least a
BUFx6f after design repair.

Tenth run
---------

The tenth run (commit cb3e115) balanced the partitions as if their registers
lay 90 ps behind their pins and made 167 scan-enable buffers BUFx6f. Run with
``signoff run signoff/pnrc_top.toml --record``, it gave SIGNOFF PASS, and the
project's own checks pass on its layout.

::

  PASS  electrical   13 of 13 items passed, 173 s
  PASS  slack        36 of 36 items passed, 174 s
  PASS  clocks       16 of 16 items passed
  PASS  routing      7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed, 648 s
  PASS  drc          3 of 3 items passed, 756 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS pnrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Tenth run
   :header-rows: 1

   * - Check
     - Result
   * - setup, func, SS
     - +35.0 ps (u_chan3 to scan_out[6]); +37.1 ps to the SRAMs' inputs
   * - hold, func and scan, FF
     - +9.6 ps
   * - IR drop, VDD and VSS
     - 1.46% and 1.28% against 2%
   * - ctl_clk port skew at SS
     - 82.4 ps against 88.9 ps
   * - flat timing (make top-flat)
     - func SS +6.6 ps, TT +115.7 ps, FF +175.3 ps; scan SS +6.5 ps, FF
       +192.9 ps; hold +10.1 ps at FF
   * - core_clk insertion and skew across the top and the partitions
     - 339.5 to 418.2 ps and 78.7 ps at SS, 59.7 ps at TT, 49.4 ps at FF
   * - scan shift and four-state reset (make checks)
     - pass
   * - utilization outside the partitions (make top-utilization)
     - 49.2%

Weaknesses that remain within the limits: the chains of u_chan3 keep about 35
ps at SS in sign-off and 6.6 ps in flat timing, whose port budgets count from
a partition's register rather than one of the top's (see the record Timing
models against flat timing); ctl_clk's delay at its root stops at the
lengthening's 16 buffers, 63 ps short of core_clk at the handshake registers
in the flow's estimate, and sign-off, which times the two clocks together,
passes; ctl_clk's port registers spread 82.4 ps against 88.9 ps.
