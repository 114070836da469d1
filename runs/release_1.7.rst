Release 1.7: the compact derivative
===================================

Release 1.7 lays the 1.125 GHz block out again in a smaller 4:1 outline, as
the derivative pnrc_chan-compact and pnrc_top-compact, with the function,
clocks, ports and targets of release 1.5 and its spares placed with the
design. Everything that differs is set in flow/grades/compact.tcl, read by
the same synthesis, constraint and stage scripts (make GRADE=compact). The
levels are built in build/pnrc_chan_compact and build/pnrc_top_compact. The
seven released levels rebuild with final DEFs equal to release 1.6's.

Area of release 1.5
-------------------

The cell area of release 1.5's routed pnrc_chan and pnrc_top-exclude was
tabled by class before anything was changed (make area-table,
flow/area_classes.tcl). The top's 2,550.9 um2 of standard cells hold
1,009 um2 of repeaters (39.6%). The largest classes are the memory access
nets between the centre and the four histogram engines (407.0 um2) and the
SRAM buses (215.9 um2). Logic and registers take 1,225 um2 and taps
128 um2. The partition's 2,164.5 um2 are mostly logic and registers, with
57 um2 of hold cells, 50 um2 of repeaters and 32 um2 of clock tree.

Trial at the goal outline
-------------------------

Both levels were synthesized and laid out at the goal outline, 268-row
partitions and a 346-row die, with the released settings
(flow/grades/compact_trial.tcl, make GRADE=compact_trial), scan registers,
clock gates, 5% OCV and 27 ps of uncertainty. The top read the derivative's
partition views. At placement, with ideal clocks, only the lane inputs
failed at the top (-20.5 ps, 131 endpoints, settled by the lane delay cells
and fclk trees as released), and no class failed in the partition (worst
u_fit +33.8 ps). Routed, the partition held 2,155.6 um2 with its spares,
57.9% of its 3,719.9 um2 core, which meets the 58% at 268 rows. The top held
2,476.4 um2 before spares, 52.4% outside the partitions, and spares of
the derivative's 60 um2 would have taken it to 52.7%. So the partition fits
as it stands, and the top needs about 140 um2 less.

.. list-table:: Trial top, placed, ideal clocks, SS
   :header-rows: 1

   * - Class
     - Worst setup slack (ps)
     - Failing endpoints
   * - port adc*
     - -20.5
     - 131
   * - SRAM to
     - +76.0
     - 0
   * - u_bin_tracker
     - +140.8
     - 0
   * - u_memory_access
     - +143.5
     - 0
   * - SRAM from
     - +147.3
     - 0
   * - u_ctl_registers
     - +147.4
     - 0
   * - u_frame_phase
     - +155.0
     - 0
   * - partition crossing to
     - +157.6
     - 0

.. list-table:: Trial partition, placed, ideal clocks, SS
   :header-rows: 1

   * - Class
     - Worst setup slack (ps)
     - Failing endpoints
   * - u_fit
     - +33.8
     - 0
   * - u_filter
     - +36.6
     - 0
   * - input core_rst_n
     - +48.7
     - 0
   * - u_edge
     - +56.9
     - 0
   * - port registers
     - +67.6
     - 0
   * - output sts_underflow
     - +68.1
     - 0
   * - output res_slope*
     - +69.7
     - 0
   * - output sts_frame_error
     - +71.6
     - 0

.. list-table:: Top standard-cell area by class (um2, make area-table)
   :header-rows: 1

   * - Class
     - Release 1.5
     - Trial, placed
     - Trial, routed
     - Derivative, routed
   * - logic, classifiers
     - 47.8
     - 49.4
     - 49.8
     - 48.4
   * - logic, histogram engines
     - 179.0
     - 176.8
     - 181.9
     - 182.0
   * - logic, other units
     - 141.3
     - 134.8
     - 137.1
     - 143.8
   * - logic, bin tracker and decision
     - 117.0
     - 115.9
     - 116.5
     - 119.5
   * - logic, memory access
     - 100.6
     - 93.5
     - 96.1
     - 104.4
   * - registers and clock gates
     - 639.2
     - 631.2
     - 637.0
     - 648.1
   * - repeaters, configuration
     - 147.9
     - 109.1
     - 121.5
     - 86.7
   * - repeaters, herald and decision
     - 17.6
     - 19.4
     - 20.8
     - 5.9
   * - repeaters, lane stages
     - 67.7
     - 67.7
     - 67.7
     - 67.7
   * - repeaters, memory access
     - 407.0
     - 321.3
     - 370.4
     - 245.1
   * - repeaters, other
     - 53.5
     - 43.7
     - 52.8
     - 32.7
   * - repeaters, partition crossing
     - 47.4
     - 47.6
     - 50.3
     - 32.5
   * - repeaters, scan
     - 52.1
     - 43.3
     - 53.4
     - 36.1
   * - repeaters, SRAM bus
     - 215.9
     - 183.7
     - 204.9
     - 172.3
   * - hold cells
     - 46.5
     - 0.0
     - 66.2
     - 125.3
   * - clock tree
     - 99.5
     - 0.0
     - 125.7
     - 114.2
   * - taps
     - 128.2
     - 124.2
     - 124.2
     - 124.2
   * - ties
     - 0.1
     - 0.0
     - 0.1
     - 0.0
   * - spares
     - 42.7
     - 0.0
     - 0.0
     - 60.1
   * - total
     - 2550.9
     - 2161.7
     - 2476.4
     - 2349.1

.. list-table:: Partition standard-cell area by class (um2, make area-table)
   :header-rows: 1

   * - Class
     - Release 1.5
     - Trial, placed
     - Trial, routed
     - Derivative, routed
   * - logic, other units
     - 168.2
     - 167.6
     - 167.6
     - 170.8
   * - logic, matched filter
     - 446.7
     - 446.0
     - 447.5
     - 449.6
   * - logic, fit
     - 418.4
     - 408.2
     - 408.9
     - 407.8
   * - registers and clock gates
     - 932.4
     - 932.8
     - 940.1
     - 935.7
   * - repeaters, configuration
     - 4.6
     - 4.5
     - 4.5
     - 4.5
   * - repeaters, lane stages
     - 3.4
     - 1.9
     - 3.4
     - 3.4
   * - repeaters, other
     - 17.3
     - 17.3
     - 17.4
     - 16.3
   * - repeaters, partition crossing
     - 4.6
     - 3.8
     - 4.4
     - 4.4
   * - repeaters, scan
     - 20.6
     - 17.4
     - 18.9
     - 12.8
   * - hold cells
     - 57.4
     - 0.0
     - 51.0
     - 53.8
   * - clock tree
     - 32.3
     - 0.0
     - 34.1
     - 35.2
   * - taps
     - 23.8
     - 22.9
     - 22.9
     - 22.9
   * - spares
     - 34.9
     - 0.0
     - 34.9
     - 34.9
   * - total
     - 2164.5
     - 2022.4
     - 2155.6
     - 2152.3


Fixes
-----

Global placement's trial repairs. The placer's timing-driven passes at 30%
and 18% overflow repair and keep what they insert. At the first pass the
top's cells are still bunched, and the pass added 691.7 um2 (+76%) of
buffers (``GPL-0107 Timing-driven: repair_design delta area: 691.704 um^2
(+76.31%)``), most of which stayed. The derivative keeps none of these
(-keep_resize_below_overflow 0), and repair buffers the legal placement
instead. At the top it pays 3% of area for each 1% of period, where the
released top paid 20%, and slack beyond the target goes for area
(set_opt_config -spend_slack). The partition met 58% with the released
settings already (57.9%), and with the derivative's it holds 2,152.3 um2,
57.9% again.

Lane rows. Release 1.5's top has 2,123 cells in the rows under the
partitions beside 921 of its 928 lane stage cells, the others legalized
away, with a stage cell 15.4 um from its pin (flow/pnrc_top/check_lane_rows.tcl
on pnrc_top-exclude, which fails). In the derivative's first placements the
cause showed: the legalizer keeps every cell outside a region out of it, and
moved each cell that the global placer had left in the engine or control
regions or over a partition to the nearest free rows, the lane rows (cells
of the west strip went 20 um east under u_chan0). In the
derivative those rows are a region of their own for the lane stages, the
global placer is blocked from them while it runs, and every cell left in
another region joins that region before legalization (first 2,640 cells at
the placement stage). The stages stay on their sites from placement on, at
most 0.135 um from their pins.

Spares with the design. The spare stage runs on the clock stage's layout
(spared.odb), and the routing stage starts from it, so the tie nets are
routed with the design and no start layout is held.

Histogram SRAM clocks. With the recovery on, the software write data from
u_memory_access.access_data into u_hist3 missed setup at SS in flat timing
by 11.9 ps, the SRAM clocked 70 ps before the launching register while its
outputs kept over 290 ps. The derivative clocks the histogram SRAMs 40 ps
after the registers around them.

test_mode. The first sign-off of the top failed electrical: the test_mode
net drove the four partitions and 32 clock gates straight from its pin, with
a slew of 2.1 ns at u_chan3/test_mode (0.32 ns allowed). The placement
estimate put it at 75 ps, so design repair left it alone. The released top
had a buffer tree there only because the placer's kept trial repairs had
put one in. The clock stage now cuts that net alone into lengths of at most
100 um, with every other net held. Cutting every net at 100 um instead cost
1.1 points of utilization (52.9%).

.. list-table:: The top through the fixes (working runs of this release, in order; the last is the build commit's)
   :header-rows: 1

   * - Layout
     - Outside the partitions
     - Flat setup at SS
     - Note
   * - trial, released settings, no spares
     - 52.4%
     - not run
     - 2,476.4 um2 of cells
   * - no trial repairs kept, 3% of area for 1% of period
     - 52.5%
     - not run
     - lane rows open, no spares
   * - lane rows reserved, spares with the design
     - 52.6%
     - +21.6 ps
     - 496 to 512 spare cells
   * - slack beyond 15 ps given back for area
     - 51.6%
     - -23.7 ps
     - write data into u_hist3
   * - histogram SRAMs clocked 40 ps later, 25 ps kept
     - 51.8%
     - +5.9 ps
     - test_mode slew 2.1 ns at sign-off
   * - test pins' trees kept out of the trade, test_mode cut, 40 ps kept
     - 51.7%
     - +5.8 ps
     - one test_mode length at 377 ps
   * - test_mode tree upsized before the ECO route
     - 51.7%
     - +16.1 ps
     - the build commit's layout

No RTL change
-------------

Logic and registers of the derivative are within 2% of release 1.5's at
both levels, so the area table shows no logic that the function does not
need, and the derivative has no RTL patch. Its sources are those of the
exclusion with the 1.25 GHz grade's testbench patch, which adds
test=lane_skew. That run passes at 888.9 ps on the RTL and on both
netlists in the sign-off's bench and gate-level runs, with a worst latency
of 20 cycles against 22.

Released design against the derivative
---------------------------------------

.. list-table:: The released design (pnrc_chan, pnrc_top-exclude, release 1.5's layouts) against the derivative
   :header-rows: 1

   * - Figure
     - Released
     - Derivative
   * - die, top
     - 393.12 x 98.28 um, 38,636 um2
     - 382.32 x 95.58 um, 36,542 um2 (36,600 at most)
   * - die, partition
     - 53.568 x 77.490 um, 4,151.0 um2
     - 53.568 x 74.520 um, 3,991.9 um2 (4,000 at most)
   * - utilization, partition (58% at most)
     - 55.9% with spares
     - 57.9% with spares
   * - utilization outside the partitions (52% at most)
     - 49.2% with spares
     - 51.7% with spares
   * - standard-cell area, top and partition
     - 2,550.9 and 2,164.5 um2
     - 2,349.1 and 2,152.3 um2
   * - synthesized cells, partition and top
     - 11,751 and 7,318 (the exclusion's copy)
     - 11,754 and 7,318 (11,751 and 7,313 logic cells)
   * - setup at SS, partition and top
     - +36.6 and +85.8 ps
     - +21.9 and +13.8 ps
   * - hold at FF, partition and top
     - +8.3 and +4.9 ps
     - +10.1 and +9.6 ps
   * - flat setup at SS, TT and FF
     - +35.7, not recorded, not recorded
     - +16.1, +171.8 and +202.3 ps
   * - flat hold at SS and FF, func and scan
     - +10.1 at FF
     - +27.7 at SS, +9.1 at FF, in both modes
   * - herald setup and hold at SS, FF
     - +297.7 and +58.2, +407.5 and +27.5 ps
     - +272.2 and +68.9, +386.2 and +26.8 ps
   * - marker setup and hold at SS, FF
     - +146.8 and +146.0, +310.0 and +59.7 ps
     - +201.1 and +100.9, +328.6 and +41.6 ps
   * - core_clk insertion at SS and FF
     - 295.5 to 349.8 and 167.0 to 211.6 ps
     - 318.1 to 366.4 and 183.4 to 220.9 ps
   * - core_clk skew at SS, TT and FF
     - 54.3, 48.2 and 44.6 ps
     - 48.3, 38.3 and 37.5 ps
   * - lane spread at the block's pins at SS, TT and FF
     - 37.0, 26.0 and 23.5 ps
     - 4.3, 3.4 and 7.1 ps
   * - fclk insertion at SS
     - 113.3 to 148.0 ps
     - 113.7 to 147.4 ps
   * - power at TT, top and partition
     - 61.41 and 3.05 mW
     - 61.97 mW and 3.09 mW
   * - IR drop, partition and top
     - 0.49% and 0.94%
     - 0.42% and 0.99%
   * - spare reach
     - partition 9.8 um; top 204 registers over 20 um
     - partition 9.0 um; top 17.5 um
   * - spare share, partition and top
     - 2.09% and 1.98%
     - 2.12% and 2.76%
   * - latency, workload and test=lane_skew
     - 19 cycles; test=lane_skew not in the released bench
     - 19 and 20 cycles
   * - results per 1,000 cycles per channel
     - 125
     - 125


The layout pictures of both levels are runs/pnrc_chan_final_compact.png and
runs/pnrc_top_final_compact.png.

.. image:: pnrc_top_final_compact.png
   :width: 600

Clean run
---------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
6b7cf0a with an empty build folder gave SIGNOFF PASS on all nine levels
(29, 29, 30, 30, 31, 28, 30, 27 and 29 checks passed), and ``signoff run
--release`` then passed on each on the same layouts (30, 30, 31, 31, 32,
29, 31, 28 and 30). The seven released levels' final DEFs equal
release 1.6's (d3e22a68 for the partition's base, 4eba18b3, 3394ec37,
90e45293, b64a9c94, 99bc9229, e61b02c7 and 9052d19e); the derivative's are
a1b4ebaa and 9ecb9b7f. make signoff exited 2. Three own checks failed as
listed in signoff/pending: the spare spread at the spare top and at the
grade's top, and the derivative partition's spare clearance. Since that
last one fails first, make did not run the derivative top's spread check in
the same recipe; run alone on the same layout it passes (farthest register
17.45 um from a cluster, 2.76% spares). The spare top's checks stopped on a
race between two of the parallel makes over build/pnrc_chan/synth.hash
(``mv: cannot stat 'build/pnrc_chan/synth.hash.new'``) and passed when run
again alone in the same folder. make handoff wrote 54 files under one
manifest.

Bench patches
-------------

Fault check. eco/fault_check_tb.patch adds a probe, bound into pnrc_top,
and a check that compares, in every core cycle from the first core reset,
STICKY (all 13 bits) and each lane's overflow, underflow and frame error in
the top's status register with the model's. Events enter the model at the
planned cycle in test=exclude and test=relock and one cycle after the
partition raises them elsewhere. make fault-check runs test=exclude at seeds
1 to 3 and test=lanes at seed 1 on the exclusion's copy at 888.9 ps, the
1.25 GHz grade's copy at 800 ps and the derivative's copy at 888.9 ps, with
+fault_check. Every run passes: the exclusion's copy compares 45,031, 44,805 and 45,037 cycles with 97, 89 and 97 lane events at seeds 1 to 3, and 86,309 cycles with 80 events in test=lanes; the grade's copy and the derivative's give the same counts, the grade's 45,063 cycles at seed 1. make fault-check-planted delays lane 3's
overflow by one cycle in the status register of a copy: the check fails on
it at all four runs (first at seed 1: ``BENCH FAIL cycle 16827: fault check:
cycle 16826 lane 3 status register overflow is 0, the model gives 1``),
while the locked bench without the patch still passes. The check is run by
make, not by sign-off, since sign-off's benches may not reach inside the
design.

Late synchronizers. checks/late_sync.sv replaces pnrc_sync in a copy of the
1.25 GHz grade's sources: each change of a bit is taken one destination
cycle late at random (probability 0.5), for the write and read pointers and
the overflow level of every lane. make late-sync runs test=lane_skew at
888.9 and 800 ps (seeds 1 to 3) and test=workload at both periods. The
workload runs pass with a latency of 20 cycles. Every test=lane_skew run
fails, and this is a finding: each failure is the bench's lane arrival
check, whose window assumes ideal synchronizers, off by exactly one count
(at 888.9 ps seed 2, trial 5, lane 0 arrives three counts after lane 3 for
1.496 cycles of pin delay). Heralds, class codes, STICKY and the release
phase (the latest arrival plus two) stay correct, and the worst latency is
21 cycles. With every bit late (probability 1) all runs pass, and with two
cycles late every run fails, the overflow levels toggling. So the buffer's
margins hold at 1.33 ns of skew with one late synchronizer, and the bench's
arrival window is one count too tight for it. The run stays failing and
listed; the bench was not widened.

CI
--

CI (make test) now lays out only the main partition, through placement,
its check and equivalence, and the early checks of it and of the released
top, which reads its routed views. The other two partitions get the early
checks on their synthesized netlists, and the five function runs go side by
side (make -j4). CI leaves to make signoff the derivative's and the grade's
layouts, their tops' early checks, and the derivative's bench, coverage and
mutants. A clean clone with an empty HOME passed .ci/run at commit 6b7cf0a in 1,868 s, confined to four cores beside the clean sign-off run, against 2,274 s for release 1.6 in the same conditions.

Open
----

- The partition's spare clearance: 47 cells of its three lowest clusters
  lie within 1 um of the fclk tree, which is routed after them
  (signoff/pending, spare-spread-chan-compact, with the attempts). Its reach
  and share pass.
- The late-synchronizer run fails test=lane_skew at both periods on the
  bench's arrival window, one count too tight for a late synchronizer;
  the design's results hold. make late-sync stays failing.
- The top's flat setup at SS is +16.1 ps, the derivative's thinnest figure,
  from u_chan0's sts_underflow into the top's status register; the routed
  slack beyond 40 ps was given back for area, and flat setup moved by tens
  of ps between nearby settings in the working runs.
- The lane rows are kept clear by a region that the legalizer honours and
  by joining every other cell that stands in a region to that region's
  group before each legalization (make top-lane-rows checks it); cells left
  over a partition by the global placer move to the rows above the
  partitions instead of the lane rows.
- The spare stage of the top places 31 clusters (2.76% of the standard
  cells with ties), more than release 1.4's 22, because the cover now
  reaches every register.
- The released levels and the 1.25 GHz grade keep their listed misses
  (spare reach at the spare top and at the grade's top) and weaknesses.
