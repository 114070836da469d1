Release 1.4: spare cells in the base layers
===========================================

Release 1.4 adds clusters of spare cells to the signed-off layout of each
level, so that the next change to the logic can be made in metal alone.
The partition's spares go on its release 1.3 layout. The top's go on the
herald mask ECO's layout, which gives pnrc_top-spare, the released top.
No start cell moved, and every start net keeps its wiring exactly.

Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit eb01f88 with an empty build folder,
followed by ``make handoff``, unless a line says otherwise. The run took
35 minutes with the threads of each stage pinned.

How the spares were placed and routed
-------------------------------------

A first stage placed the clusters and routed the tie nets in the session
that read the layout. Routing moved no held net only because every start
net had been made special with its wires as special wiring. Even so, the
first route left 42 violations in the partition: 25 shorts and 17 spacing
faults, every one between a held M2 wire and either a spare register's own
M2 or a tie net's landing on a spare's pin. The free sites had been judged
by their rows alone, while the routed layout runs M2 wires over many of
them.

The stage now keeps every M2 shape (wires, vias, rails and cells) as spans
on each M2 track. A site is taken only if the cell's own M2 clears the held
wires by 36 nm and each pin that its tie net reaches has an M2 track above
it with 90 nm free on either side. A spare that the router still cannot
reach cleanly, by a missing access point or a violation in the router's
report, moves to its next free site and the route runs again. In the
partition the tie nets then routed clean at the first try. In the top they
routed clean at the fifth, after seven spares had moved.

.. code-block:: text

  spares: 0 registers without a cluster within 13.0 um
  spares: 18 clusters, 288 cells (36 tie cells), 2.13% of 13508 standard cells, 1268 fill cells taken out
  spares: tie nets routed clean at try 5, 7 spares moved
  spares: 22 clusters, 352 cells (44 tie cells), 2.02% of 17420 standard cells, 1550 fill cells taken out

The first and last two lines are the partition's and the top's stage logs.

Spares by level
---------------

.. list-table:: Spare cells (make spare-spread; utilization by the project's scripts)
   :header-rows: 1

   * - Cell
     - pnrc_chan
     - pnrc_top-spare
   * - SDFHx1_ASAP7_75t_L
     - 36
     - 44
   * - INVx1, NAND2x1, NOR2x1, HB1xp67, TIELOx1 (RVT)
     - 36 each
     - 44 each
   * - AOI22x1, OAI22x1, XOR2x1, BUFx4 (RVT)
     - 18 each
     - 22 each
   * - clusters
     - 18
     - 22
   * - share of the standard cells, with and without tie cells
     - 2.09% and 1.83% of 13,796
     - 1.98% and 1.74% of 17,772
   * - utilization before and after (limit)
     - 55.0% to 55.9% (58%)
     - 49.0% to 49.2% (52%)
   * - farthest register from a cluster
     - 9.8 um (core_clk registers, bound 15 um)
     - 84.9 um (bound 20 um, missed, below)

The top's 22 clusters are one for each of its twelve units and ten that
cover other registers. The AXI slave's cluster and the two at the west end
stand in the control region and are in its group. Every unit has a cluster
inside the bounding box of its registers.

Start layouts and wiring
------------------------

.. list-table:: SHA-256 of the start DEFs, rebuilt by make (make start-layouts)
   :header-rows: 1

   * - Layout
     - Release 1.3 (e1e4bfa)
     - This run
   * - build/pnrc_chan/base.def (release 1.3's final.def)
     - d3e22a68d46762d5...
     - d3e22a68d46762d5...
   * - build/pnrc_top/final.def
     - 3394ec374ff0e730...
     - 3394ec374ff0e730...
   * - build/pnrc_top_mask/final.def
     - 90e45293334ca598...
     - 90e45293334ca598...

.. code-block:: text

  wiring: 15301 nets compared, 15301 identical
  wiring: 36 new nets, 1070 segments and 1070 vias
  wiring: pass
  wiring: 18726 nets compared, 18726 identical
  wiring: 44 new nets, 1618 segments and 1591 vias
  wiring: pass

checks/net_wiring.py compares every start net's wiring, special nets
included, with the start DEF as sets of segments and vias. It failed on a
copy of each final DEF with one M3 wire of net _00001_ moved one track
("wiring: FAIL 1 fault").

.. list-table:: Frozen and goal figures (sign-off)
   :header-rows: 1

   * - Figure
     - pnrc_chan
     - pnrc_top-spare
     - Goal
   * - frozen (placement, clock_tree, pins, pin_order, outline, M8 to M9)
     - 9 of 9 items pass
     - 9 of 9 items pass
     - pass
   * - cells_added
     - 288
     - 352
     - at most 288 and 352
   * - cells_moved, cells_removed, cells_resized
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - nets_rerouted
     - 36
     - 44
     - at most the tie nets, 36 and 44

Timing, lanes and power
-----------------------

Timing is that of release 1.3 to the tenth of a picosecond wherever it was
read, because no start wire moved and the tie nets are static.

.. list-table:: Timing (ps), release 1.3 at e1e4bfa against this run
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
   * - pnrc_chan setup SS, hold FF
     - +36.6, +8.2
     - +36.6, +8.3
   * - pnrc_top-mask and pnrc_top-spare setup SS, hold FF
     - +85.8, +4.9
     - +85.8, +4.9
   * - pnrc_top setup SS, hold FF
     - +71.1, +4.9
     - +71.1, +4.9
   * - flat, func SS setup and hold (make top-flat on pnrc_top-spare)
     - +35.7, +25.4
     - +35.7, +25.4
   * - flat, func and scan FF hold
     - +10.1, +10.1
     - +10.1, +10.1
   * - core_clk at the partition's pin, SS and FF models
     - 100.7 to 133.9, 59.3 to 82.6
     - 100.8 to 133.9, 59.3 to 82.6
   * - core_clk skew across both levels, SS, TT and FF
     - 54.2, 47.7, 44.1
     - 54.2, 47.7, 44.2

.. list-table:: Lanes
   :header-rows: 1

   * - Where
     - Release 1.4
   * - partition's pins (make chan-lanes-check against release 1.2's
       table)
     - spread 3.1, 3.1 and 6.7 ps at SS, TT and FF; slacks within 3.9 ps
       of release 1.2's table; latest fclk at FF 61.4 against 62.6 ps
       (pass), as in release 1.3
   * - block's pins (make top-lanes on pnrc_top-spare)
     - spread at most 37.0 ps SS (lane 2), 26.0 TT, 23.5 FF; fclk 113.3 to
       148.0 ps at SS; every capture register positive (pass)

Power over the workload's window is 3.046 mW a partition and 61.40 mW for
pnrc_top-spare, as in release 1.3 (3.046 and 61.40). The spares' own
leakage from sign-off's per-instance power at TT is 0.115 uW in a partition
and 0.141 uW in the top's own cells, 0.60 uW for the block with four
partitions. IR drop is 0.49% in the partition and 0.94% at the top, as
before.

Own checks
----------

.. list-table:: Own checks on the spare layouts
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (make check-scan-top on pnrc_top-spare)
     - 10 chains of 1,835, 613 (four times), 1,426 and 247 registers,
       release 1.3's lengths, 0 mismatches; 188 spare registers off the
       chains, tied low. Fails on a netlist copy with spare_g00_reg0's SE
       on scan_en and on a list with one row taken out
   * - partition's final check (make chan-check-final)
     - 36 listed spares off the chains, tied low; utilization 55.9%;
       pass. Fails on a database copy with one spare's SE moved to scan_en
   * - constraints read-back (make top-handoff-sdc on pnrc_top-spare)
     - func and scan: 44 check_setup lines name listed spares' pins and are
       accepted; pass. Fails on a netlist copy with spare_axi_reg0's SE on
       scan_en
   * - four-state reset, netlists and patched RTL
     - 0 of 12 and 0 of 33 control outputs unknown
   * - models against flat timing (make chan-correlation, top-correlation)
     - partition within 0.4 ps, top within 3.7 ps (pass)
   * - make chan-interface
     - pins, pin order and size equal release 1.2's abstract; lanes; edge
       strips and supply columns clear; no partition metal within 24 nm
       of the tops' 991 shapes (pass)
   * - make spare-spread, partition
     - pass. Fails with cluster g51 taken out (a core_clk register 16.3 um
       from the nearest cluster), and at the top with the decision's cluster
       taken out
   * - make spare-spread, top
     - FAIL: 204 registers over 20 um from a cluster (below)

Each failing case above was run on a copy of the clean run's final layout
or netlist: spare_g00_reg0's SE moved to scan_en in the netlist and, by a
short database edit, in the layout; spare_axi_reg0's SE moved in the top's
netlist; one row taken out of a spare list; one M3 wire of net _00001_
moved one track; cluster g51 or the decision's cluster taken out of the
DEF. The lines they printed include::

  not passed: SDFHx1_ASAP7_75t_L spare_g00_reg0, on no chain, SE is on scan_en, the list names spare_g00_low0
  check: FAIL scan register spare_g00_reg0 is on no chain, SE is on scan_en, the list names spare_g00_low0
  sdc: check_setup: spare_axi_reg0/CLK is an unclocked register/latch pin, SE is on scan_en, the list names spare_axi_low0
  wiring: net _00001_: M3 wire (51921, 72855) to (51921, 73485) is gone, 1 shape gone and 1 added
  spread: register u_coefficients.g_buffer[0].amplitude_weight_row[37]$_DFF_P_ is 16.32 um from the nearest cluster, g52, over 15 um
  spread: unit decision has no cluster in its area (214.25, 92.20) to (234.87, 97.06) um

The copies were made by scripts outside the repository, which were not
kept.

Sign-off
--------

Lines of the four runs' reports, in the order that make signoff ran them:

.. code-block:: text

  PASS  frozen       9 of 9 items passed, 43 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pnrc_chan: 29 passed; not applicable: macros, antenna, levels, faults, record
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS pnrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  frozen       8 of 8 items passed, 105 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pnrc_top-mask: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS  frozen       9 of 9 items passed, 88 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS pnrc_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen items of pnrc_chan and pnrc_top-spare each read "0 changes"
(placement, clock_tree, pins, pin order, outline, M8, V8 and M9), and
"0 frozen.except names that match no change". Their goals read 288 (at most
288) and 352 (at most 352) cells added, 0 moved, 0 removed, and 36 (at most
36) and 44 (at most 44) nets rerouted. make signoff ended with exit 2,
because its own checks ran with -k and the top's spare spread failed; every
other own check passed.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the clean run's layouts, two
levels at a time, with the one project row of signoff/pending in place::

  SIGNOFF PASS pnrc_chan: 30 passed; not applicable: macros, antenna, levels, faults
  SIGNOFF PASS pnrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pnrc_top-mask: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS pnrc_top-spare: 31 passed; not applicable: antenna, rebuilt, faults

The release bars add the record check against runs/signoff.csv, which the
clean run renewed with --record.

What was not run or not met
---------------------------

- The top's registers in the lane rows under the partitions have no
  cluster within 20 um: 204 of 1,673, the worst
  g_channel[0].u_histogram.fetched[32] at 84.9 um. No cluster outside those
  rows reaches them, and none fits inside. With the lane wires' halo at
  1.0, 0.3 and 0 um, with a cluster sought at every register within 13 um
  of each uncovered one, and with the scan registers' sites judged against
  the held M2 at no spacing at all, 0 of the 107 free sites for a scan
  register under u_chan1 are clear of the lane stages' held M2. A cluster
  there needs those wires moved, which this release forbids. The miss
  stands in signoff/pending.
- The constraints set no fanout limit and the tie cell's Liberty model no
  capacitance limit, so the 16-load bound on a tie net is the project's
  own.
- Removing any one of 15 of the partition's 18 clusters still meets its
  15 um bound; only g50, g51 and g52 are each needed alone.
- The spare stage's site checks model M2 as spans on its tracks; the router
  is the judge of the rest, and each level's tie nets routed with no
  violation in its report.
