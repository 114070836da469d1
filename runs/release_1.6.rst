Release 1.6: the 1.25 GHz speed grade
=====================================

Release 1.6 adds a second speed grade of the block, with core_clk at
1.25 GHz (800 ps) and ctl_clk and each fclk at 625 MHz. It is built beside
the released 1.125 GHz design by the same stage scripts from the same
sources, which read the grade's settings (flow/grades/1250.tcl). The two
levels are pnrc_chan-1250 and pnrc_top-1250, built in build/pnrc_chan_1250
and build/pnrc_top_1250.

Trial placement
---------------

Both levels were synthesized at 800 ps with the released settings, LVT and
RVT cells only, and placed with scan registers, clock gates, 5% OCV and
27 ps of setup uncertainty (``make GRADE=1250 chan-clock`` and ``make
GRADE=1250 LAYOUT_VIEWS=views/release_1.2 top-clock``). The partition had
the most rows that the fixed top outline allows (296). The top read
release 1.2's partition abstract and models, since the grade's partition
did not exist yet, so its crossings are timed through those models.
flow/class_paths.tcl sorted every setup endpoint at SS within 200 ps of
failing by class and gave the worst of each, once after placement with
ideal clocks and once after the clock stage (trees, lane delays, repair at
SS and FF) on estimated wires.

Partition, worst setup slack at SS (ps):

=========================  =========  ===========
Class                      Placed     Clock stage
=========================  =========  ===========
u_fit                      +10.7      +17.8
u_filter                   +14.2      +28.4
u_edge                     +33.1      +37.2
u_buffer                   +127.2     +108.3
port registers             +40.9      +50.9
input core_rst_n           +23.4      +20.7
input cfg_row_write        +138.4     +33.8
input cfg_frame_count      +144.5     +48.0
output sts_frame_phase     +51.0      +31.9
output sts_overflow        +72.5      +47.9
output res_slope           +84.7      +59.9
adc lane inputs            +193.9     over 200
=========================  =========  ===========

Top, worst setup slack at SS (ps):

=========================  =========  ===========
Class                      Placed     Clock stage
=========================  =========  ===========
SRAM inputs                -49.1      +30.3
SRAM outputs               +109.9     +45.0
u_bin_tracker              +107.9     +50.8
u_switch                   +109.6     +62.7
u_memory_access            +123.9     +67.5
u_frame_phase              +143.9     +67.8
partition outputs          +128.4     +73.1
partition inputs           +149.8     +103.5
adc lane inputs            -19.5      +98.7
marker input               over 200   +148.0
ctl_clk handshake          over 200   +163.3
herald output              over 200   +184.5
=========================  =========  ===========

The two failing classes of the placed top are settled by the clock stage
as in the released top: the SRAM write data into u_hist3 (-49.1 ps) is
met once each SRAM's clock pin is balanced to the registers around it, and
the lane inputs (-19.5 ps, 132 endpoints) once the lane delay cells and the
fclk trees are built. After the clock stage no class fails at either level:
the partition's worst is u_fit at +17.8 ps and the top's the SRAM write data
at +30.3 ps. No SLVT cell, placement region, useful skew or RTL change was
called for by these paths, so the grade keeps the released settings and
RTL.

Partition size
--------------

The trial partition held 2,251 um2 of cells after the clock stage (54.8%
of its 296-row core). With the 1.7% that the routed repair added in the
1.125 GHz grade and 35 um2 of spares, 2,324 um2 at 58% asks for 289 rows,
so the grade's partition is 53.568 x 80.190 um (4,295.6 um2) against the
released 53.568 x 77.490 um and the 4,400 um2 that the fixed top outline
holds. Routed with its spares it is at 55.5%. The derivation is in the
Emmerich-PNRC specification, section Speed grades (release 1.6).

What the first layouts found
----------------------------

Four faults came up between the trial and the signed-off layouts. Each was
fixed in the flow or the grade's bench patch, and none needed a change of
the grade's RTL.

Partition abstract. The grade's top is the first top laid out with the
current partition abstract (the 1.125 GHz tops use release 1.2's). Its
first route ended with 912 router violations after four rounds, and 652
after the repair stage::

   [WARNING DRT-9910] 912 violations are left after 4 rounds; this call does not close the route.
   ('Short', 'net:_01965_ inst:u_chan0', '79.4400', '26.8690', '79.4640', '26.9530', 'M5')

Some 82 of them stood at each partition's east pins, where the router had
dropped V4 and V5 vias onto the M4 pins inside the partition, under the
top's own M5 blockage, and the rest in two clusters beside u_hist1 and the
AXI rows. The abstract had written the partition's routing blockages
(the pin strips along its edges, the columns beside its supply pins and the
tops' metal) as obstructions, which left each east pin a gap of 0.124 um
in a closed M4 strip. flow/pnrc_chan/abstract.tcl now leaves those
blockages out, since they are not drawn. The next route had no violation.
The released partition's committed abstract (views/pnrc_chan.lef) changes
in its obstructions alone; its layouts, models and pins do not.

Flat timing. The first flat run of the grade top failed setup at SS by
53.2 ps (12,083.6 ps in all) on paths inside u_chan2. The flat, lane and
correlation scripts read the partition's netlist and extraction from the
1.125 GHz partition's folder. With the grade's own partition the same
layout gave +23.2 ps.

Lane stages. On that layout lane adc1 spread 111.5 ps at SS (60 ps
allowed). Bits 2 and 4 each had two delay cells driving 11 to 12 fF: the
routing stage's legalization had moved lane_stage10558 and lane_stage10584
from about x = 113 um to x = 79.65 um, out of the crowded rows under
u_chan1. The grade now holds every lane stage cell where the clock stage
balanced it (hold_lane_stages in its settings). The 1.125 GHz grade keeps
its released behaviour, and its layouts are unchanged.

.. list-table:: The grade top before and after the fixes
   :header-rows: 1

   * - Figure
     - First route
     - Abstract fixed
     - Lane stages held
   * - router violations
     - 912 (652 after repair)
     - 0
     - 0
   * - flat setup at SS
     - not run
     - -53.2 ps, then +23.2 ps with the grade's partition
     - +28.1 ps
   * - worst lane spread at SS
     - not run
     - 111.5 ps (adc1)
     - 37.6 ps (adc0)
   * - repair stage setup and hold (estimated)
     - +14.8 and +10.1 ps
     - +23.4 and +10.0 ps
     - +39.0 and +10.3 ps

Exclusion bench at 800 ps. The locked run test=exclude failed at
+period_ns=0.8 with seed 1 (``lane 3: no ramp gives a lane event with
clear timing``). Lane 3's random delay is 0.400 ns, half the period, and
the bench ramps a lane by a quarter period a beat, so every ramp put some
fclk edge on a core edge, which the bench refuses. Seeds 2 and 3 passed.
The grade's bench patch tries such a ramp once more with an eighth of a
period added to the lane's shift, and only when both ramps have failed, so
every run that built its ramps before is unchanged. The run then passes.
The test's checks are unchanged.

Lane skew of 1.33 ns
--------------------

The grade's bench patch adds test=lane_skew. In eight trials it puts the
four lanes 0, 0.443, 0.887 and 1.33 ns apart at the pins, in a new order
each trial and starting an eighth of a cycle later each time, and checks
after a RELOCK that the phase locks with the release two counts after the
latest arrival, that every lane's results match the model for 24 bins,
that STICKY and the status show no lane fault, and that the latency stays
within 22 cycles. It passes at +period_ns=0.8 with 192 results a lane and
a worst latency of 20 cycles. It fails with the lanes 2.5 ns apart (a lane
three counts from the first) and 3.3 ns apart (23 cycles of latency).

A probe bound into a scratch build of the bench, outside the repository,
recorded every fclk edge and frame bit in a run of test=workload at
+period_ns=0.8: each fclk toggles every 0.800 ns (1.6 ns period), frame
beats come every 8 edges on rising edges, and core_clk's period is
0.800 ns, as sign-off's own probe reports (fclk0 1.600000).

The grades compared
-------------------

Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit a2a42b4 with an empty build folder (65
minutes), followed by ``make handoff``. It gave SIGNOFF PASS on all seven
levels, and ``signoff run --release`` then passed on all seven on the same
layouts (pnrc_chan 30, pnrc_top 30, pnrc_top-mask 31, pnrc_top-spare 31,
pnrc_top-exclude 32, pnrc_chan-1250 29 and pnrc_top-1250 31 checks). The
five 1.125 GHz levels' final DEFs equal release 1.5's (SHA-256
4eba18b3, 3394ec37, 90e45293, b64a9c94 and 99bc9229 for the partition and
the four tops), and the grade's DEFs equal those of the working folder from
which the fixes above were judged (pnrc_chan-1250 e61b02c7, pnrc_top-1250
9052d19e). Setup is at SS and hold at FF. Flat figures come from make
top-flat, lanes from make top-lanes, the rest from sign-off.

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - pnrc_chan, 888.9 ps
     - pnrc_chan-1250, 800 ps
   * - setup at SS, hold at FF
     - +36.6 ps, +8.3 ps
     - +29.1 ps, +9.3 ps
   * - core_clk at its registers in its own model, SS
     - 100.8 to 133.9 ps
     - 102.8 to 131.5 ps
   * - lane spread at its pins, SS, TT and FF
     - 3.1, 3.1 and 6.7 ps
     - 7.9, 6.4 and 8.2 ps
   * - power at TT over the sustained window (goal)
     - 3.046 mW (3.80)
     - 3.525 mW (4.20)
   * - IR drop, VDD and VSS (1% allowed)
     - 0.49% and 0.42%
     - 0.51% and 0.43%
   * - outline, utilization with spares
     - 53.568 x 77.490 um, 55.9%
     - 53.568 x 80.190 um, 55.5%
   * - cells (sign-off size), SLVT share
     - 11,751, 0%
     - 12,515, 0%
   * - spares
     - 288 in 18 clusters, 2.09%
     - 288 in 18 clusters, 2.00%

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - pnrc_top-exclude, 888.9 ps
     - pnrc_top-1250, 800 ps
   * - setup at SS, hold at FF
     - +85.8 ps, +4.9 ps
     - +39.0 ps, +10.3 ps
   * - flat setup at SS, TT and FF (func)
     - +35.7, +147.6 and +183.8 ps
     - +28.1, +145.8 and +183.1 ps
   * - flat hold at SS, TT and FF (func); scan SS and FF
     - +25.4, +15.6, +10.1; +25.4, +10.1 ps
     - +25.5, +16.3, +10.1; +25.5, +10.1 ps
   * - herald registers to herald_word, flat, setup and hold at SS
     - +297.7 ps, +58.2 ps
     - +206.2 ps, +60.4 ps
   * - the same at FF
     - +407.5 ps, +27.5 ps
     - +312.0 ps, +25.8 ps
   * - pump_marker to its registers, flat, setup and hold at SS
     - +146.8 ps, +146.0 ps
     - +66.9 ps, +117.3 ps
   * - the same at FF
     - +310.0 ps, +59.7 ps
     - +226.8 ps, +50.4 ps
   * - core_clk port registers from their mean arrival, SS (40 ps allowed
       at 800 ps, 44.4 ps at 888.9 ps)
     - 14.4 ps
     - 12.0 ps
   * - core_clk insertion at every register, SS and FF
     - 295.5 to 349.8 ps, 167.0 to 211.6 ps
     - 332.6 to 393.3 ps, 190.7 to 234.9 ps
   * - core_clk skew, SS, TT and FF
     - 54.3, 48.2 and 44.6 ps
     - 60.7, 49.6 and 44.2 ps
   * - lane spread at the block's pins, SS, TT and FF
     - 37.0, 26.0 and 23.5 ps
     - 37.6, 26.1 and 22.8 ps
   * - fclk insertion at SS
     - 113.3 to 148.0 ps
     - 113.4 to 149.6 ps
   * - power at TT over the sustained window (goal)
     - 61.41 mW (68.0)
     - 69.55 mW (75.5), SRAMs at 3.34 and 6.67 mW
   * - IR drop, VDD and VSS (2% allowed)
     - 0.94% and 0.89%
     - 0.99% and 1.22%
   * - utilization outside the partitions
     - 49.2%
     - 51.4%
   * - outline
     - 393.12 x 98.28 um
     - the same, with pins, pin order and outline equal to
       pnrc_top-exclude's (sign-off frozen)
   * - cells (sign-off size), SLVT share
     - 7,313, 0%
     - 7,327, 0%
   * - latency and results per 1,000 cycles a channel
     - 19 cycles (16.9 ns), 125
     - 19 cycles (15.2 ns), 125

The grade's IR drop on VSS, 1.22%, is the highest of any level, with the
SRAMs' scaled power and the taller partitions (worst at u_chan0), and
stays within the 2% allowed. The marker's setup at SS is the thinnest of
the north port paths at +66.9 ps. The herald's margin falls by 91.5 ps, a
little more than the 88.9 ps the period lost, because the grade's core_clk
tree is 37 ps longer at SS.

Own checks on both grade levels, all passed: flat timing in func mode at
SS, TT and FF and scan mode at SS and FF; lanes at SS, TT and FF; the
partition's lane table and gated register groups; utilization of both
levels; scan shift through all ten chains (1,835 and 613 per partition,
1,426 and 247 in the top); the four-state reset check on the partition's
netlist and on the top's RTL and netlist, with the clocks at 800 and
1600 ps (0 of 12 and 0 of 33 control outputs unknown); the top's
constraints written in both modes and read back; the models' correlation
with flat timing at SS and FF; both levels' spare lists against
flow/pnrc_chan/spares_1250.tsv and flow/pnrc_top/spares_1250.tsv, and every
start net's wiring against the repaired layout. The top's spare spread
fails as on the spare top: 151 of 1,673 registers, all in the lane rows
under the partitions, are over 20 um from a cluster (signoff/pending).

Pictures
--------

.. image:: pnrc_chan_final_1250.png
   :width: 300

.. image:: pnrc_top_final_1250.png
   :width: 800

Open
----

- The grade top's spare reach, as the spare top's (signoff/pending).
- The locked exclusion test checks lane 3's overflow only with the herald
  before the first excluded one, so a planted fault that reports it one
  cycle late passes at seeds 1 to 3 (runs/mutants.rst).
- The elastic buffer's margins at 1.33 ns of lane skew rest on reasoning
  and on RTL simulation of the bench; a synchronizer that resolves an edge
  late on both the write and the read pointer is not simulated.
- No SLVT cell, placement region, useful skew or RTL change was tried,
  since no path called for one.
