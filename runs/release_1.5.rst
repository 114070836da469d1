Release 1.5: lane-fault exclusion in metal alone
================================================

Release 1.5 takes a channel with a lane fault out of the herald choice, as
its HERALD_MASK bit does, until software clears STICKY. It is the first
change made on release 1.4's spare cells: 26 spares of the spare top are
rewired and only the ECO's nets are routed again, so that a chip already in
fabrication can take it as a metal revision. No cell is added, removed,
moved or resized, and the partition is not touched. The new level,
pnrc_top-exclude, is the released top.

Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit a260888 with an empty build folder,
followed by ``make handoff``, unless a line says otherwise. The layouts of
the five levels in that run equal those of the working folder from which
the ECO's tables below were taken (SHA-256 of every final DEF).

.. image:: pnrc_top_exclude.png
   :width: 800

The picture marks the used spares in red and the new nets' wires in
yellow, over the top's GDS with the partitions and SRAMs as grey blocks.

The change
----------

eco/exclude_rtl.patch counts the status register's frame error only while
the release phase is locked, in STICKY's set term and in the exclusion, and
gives the decision each channel's mask bit or'ed with its three sticky lane
bits and its counted frame error. In the netlist each channel gets six
gates. A NOR2 and an INV beside the sticky logic gate the status register's
frame error with the phase lock and drive the sticky logic's frame-error
pins, which the stage finds by following the status register's QN through
buffers to the first pins with no scan input behind them. Two NAND2, a NOR2
and an OAI22 beside the decision combine the sticky bits, the mask and the
gated status frame error into herald_exclude_k, which takes the mask's
place at the decision gate mask_decision_k. Two BUFx4 spares carry the
inverted phase lock, one to the four OAI22 and one to the four frame gates.

How the spares were chosen and routed
-------------------------------------

The pin access scan over all 352 top spares of pnrc_top-spare found 12
outputs and no input under held M2 (build/pnrc_top_exclude/pin_access.tsv):

.. code-block:: text

  spare_c00_nor1 spare_c02_nand0 spare_c03_buf spare_c03_inv0 spare_c03_nand0
  spare_c04_hold0 spare_c07_inv0 spare_histogram0_xor spare_histogram2_hold0
  spare_histogram2_hold1 spare_histogram2_oai spare_histogram3_oai

The stage passed over spare_c03_nand0 and spare_c03_buf for that reason.
The first route left 7 violations (end-of-line and spacing on M2) between a
new net, a rewired sticky net and c03's tie net beside spare_c03_nand1, so
that spare was listed as replaced and the stage ran again, clean at the
second try:

.. code-block:: text

  exclude: pin access over 352 spares on the spare top: 12 outputs and 0 inputs under held M2
  exclude: replace spare_c03_nand1, channel 0 sticky bits
  exclude: detailed route call 1, 0 violations
  exclude: the ECO's nets routed clean, 1 spares replaced before

The first layout took the phase lock straight from the lock register's
buffer tree at each frame gate. The frame gates of channels 1 and 2 stand
near the lane rows, so their long branches loaded the tree that feeds the
partitions' cfg_phase_valid, and sign-off's setup at SS fell from 85.8 to
51.4 ps on u_frame_phase.locked into u_chan0. One spare buffer for the lock,
with the status frame error taken from the frame gates, then missed setup by
46.7 ps on the lock's path to the herald register through those gates' long
nets and left two pins over the 320 ps slew limit. The final layout feeds
the lock through two buffers and takes the status frame error from its own
buffer tree into an OAI22 beside each decision gate, and the top's setup is
back at 85.8 ps. runs/README.rst lists the three layouts.

.. list-table:: Used spares by cluster, and what each cluster has left
   :header-rows: 1

   * - Cluster
     - Used
     - Left (besides the two tie cells)
   * - c06
     - buf, inv0, inv1, nand0, nand1, nor0, nor1 (frame gates of channels 0
       and 3, channel 0's sticky bits and frame sticky and mask, frame
       phase buffer)
     - aoi, oai, xor, hold0, hold1, reg0, reg1
   * - s00
     - nand0, nand1, nor0, nor1, oai (channel 1's exclusion, channel 2's no
       fault)
     - aoi, buf, inv0, inv1, xor, hold0, hold1, reg0, reg1
   * - tracker
     - nand0, nand1, nor1, oai (channel 2's exclusion, channel 3's no fault)
     - aoi, buf, inv0, inv1, nor0, xor, hold0, hold1, reg0, reg1
   * - c01
     - nand0, nand1, oai (channel 3's exclusion)
     - aoi, buf, inv0, inv1, nor0, nor1, xor, hold0, hold1, reg0, reg1
   * - c03
     - nor0, oai (channel 0's no fault and exclusion)
     - aoi, buf, inv0, inv1, nand0, nand1, nor1, xor, hold0, hold1, reg0,
       reg1 (nand0, buf and inv0 with their outputs under held M2)
   * - classifier1
     - inv0, nor1 (channel 1's frame gate)
     - aoi, buf, inv1, nand0, nand1, nor0, oai, xor, hold0, hold1, reg0, reg1
   * - loader
     - inv0, nor0 (channel 2's frame gate)
     - aoi, buf, inv1, nand0, nand1, nor1, oai, xor, hold0, hold1, reg0, reg1
   * - decision
     - buf (decision phase buffer)
     - everything else

The fourteen other clusters are untouched. No spare register is used.

New nets
--------

.. list-table:: New nets (flow/net_lengths.py on the final DEF; um by layer)
   :header-rows: 1

   * - Net
     - Pins
     - Length
     - Layers
   * - lane_fault_unlocked_decision
     - 5
     - 99.8
     - M4 42.4, M5 29.2, M6 27.6, M2 and M3 0.7
   * - lane_fault_unlocked_frame
     - 5
     - 137.7
     - M5 51.1, M6 60.2, M7 23.2, M2 to M4 3.1
   * - herald_exclude_0 to 3
     - 2 each
     - 61.7, 23.4, 20.7, 57.7
     - M4 to M6 mainly
   * - lane_fault_frame_n_0 to 3
     - 3, 2, 2, 3
     - 2.0, 56.4, 66.9, 13.2
     - channels 1 and 2 run from the frame gate to the sticky logic's
       buffer in the lane rows on M4 to M6
   * - lane_fault_bits_0 to 3
     - 2 each
     - 27.3, 2.1, 21.7, 36.7
     - M4 to M6
   * - lane_fault_mask_0 to 3
     - 2 each
     - 27.2, 0.5, 23.3, 38.0
     - M4 to M6
   * - lane_fault_clear_0 to 3
     - 2 each
     - 0.4, 1.9, 21.5, 37.7
     - M2 to M6
   * - lane_fault_frame_0 to 3
     - 2 each
     - 0.5, 1.7, 0.2, 0.6
     - M2 to M4

The two phase buffers are the only repeaters. No other net needed one: the
electrical check passes with every new net's slew under the limit.

New paths
---------

.. list-table:: From each register to the herald register (make exclude-paths, flat timing, func mode; ps)
   :header-rows: 1

   * - Channel
     - OVERFLOW
     - UNDERFLOW
     - FRAME_ERROR
     - status frame error
     - mask
     - phase lock
   * - 0, setup at SS
     - +278.7
     - +290.3
     - +296.4
     - +413.0
     - +171.9
     - +146.4
   * - 1, setup at SS
     - +390.9
     - +403.0
     - +381.1
     - +458.8
     - +453.1
     - +146.4
   * - 2, setup at SS
     - +346.6
     - +364.6
     - +275.7
     - +465.0
     - +358.7
     - +146.4
   * - 3, setup at SS
     - +288.1
     - +279.2
     - +206.5
     - +409.6
     - +273.4
     - +146.4
   * - 0, hold at FF
     - +136.8
     - +135.0
     - +126.0
     - +105.3
     - +188.2
     - +96.7
   * - 1, hold at FF
     - +109.8
     - +108.9
     - +122.6
     - +102.1
     - +83.4
     - +96.7
   * - 2, hold at FF
     - +126.7
     - +133.1
     - +168.1
     - +100.5
     - +127.9
     - +96.7
   * - 3, hold at FF
     - +155.8
     - +164.4
     - +188.7
     - +119.7
     - +163.5
     - +96.7

The status frame error into its own sticky bit through the frame gate
meets setup at SS by 607.1, 366.3, 379.7 and 505.4 ps and hold at FF by
70.4, 133.8, 133.2 and 97.5 ps for channels 0 to 3. The phase lock's worst
path to the herald register is its enable path of release 1.4 (+170.0 ps
before the ECO).

Sign-off
--------

.. code-block:: text

  SIGNOFF PASS pnrc_chan: 29 passed; not applicable: macros, antenna, levels, faults, record
  SIGNOFF PASS pnrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS pnrc_top-mask: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS pnrc_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS pnrc_top-exclude: 31 passed; not applicable: antenna, rebuilt, record

The run recorded every level (``--record``, runs/signoff.csv). pnrc_top,
pnrc_top-mask and pnrc_top-spare are judged against their records as the
starts of the later releases, and their final DEFs equal release 1.4's
(SHA-256 d3e22a68... for the partition's base layout, 4eba18b3... for its
final one, 3394ec37..., 90e45293... and b64a9c94... for the three tops).
pnrc_top-exclude's final DEF is 99bc9229..., the same as the working
folder's. Each level's ``signoff run --release`` on the same layouts is
listed under Release runs.

.. list-table:: pnrc_top-exclude's frozen table and goals
   :header-rows: 1

   * - Item
     - Result
   * - frozen: base_layers, clock_tree, pins, pin_order, outline, M8, V8 and
       M9 against the spare top's final DEF
     - 8 of 8 items pass, no exception
   * - cells_added, cells_removed, cells_moved, cells_resized (at most 0)
     - 0, 0, 0, 0
   * - nets_rerouted (at most the 66 nets of flow/pnrc_top/exclude_nets.tsv)
     - 66
   * - equiv against the patched copy synthesized again (7,318 cells), rtl
       against the patched sources
     - pass, 6 of 6 items each
   * - gatesim, every bench run on the synthesized and the routed netlist
     - pass
   * - faults, the six hand-made faults
     - pass, each turns a passing bench into a failing one

The project's own comparisons on the same layouts:

.. code-block:: text

  nets: 346293 cells at the start, 346293 at the end, 0 added, 0 removed, 0 of another master
  nets: 66 nets differ (26 new, 26 rewired, 14 tie), 86 pins connected anew
  nets: flow/pnrc_top/exclude_nets.tsv lists 66 nets
  layers: 42 layers compared flat over 100 tiles of 20 um, 30 equal
  layers: masks of the revision: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
  layers: pass, every base layer is equal

make exclude-wiring holds every start net off the list to its wiring in the
spare top exactly (18,730 nets). The layer comparison failed, as it must,
on a copy with one cell moved two sites (14 base layers differ), and the
net list check on a list with one row removed and on a netlist with one more
pin rewired.

Against release 1.4
-------------------

.. list-table:: The released top against release 1.4's (make signoff at a260888)
   :header-rows: 1

   * - Figure
     - pnrc_top-spare (release 1.4)
     - pnrc_top-exclude
   * - setup at SS, sign-off
     - +85.8 ps
     - +85.8 ps
   * - hold at FF, sign-off
     - +4.9 ps
     - +4.9 ps
   * - flat setup at SS, func and scan
     - +35.7 and +119.7 ps
     - +35.7 and +119.7 ps
   * - flat hold at FF, func and scan
     - +10.1 and +10.1 ps
     - +10.1 and +10.1 ps
   * - core_clk insertion at SS, flat
     - 295.1 to 349.3 ps
     - 295.5 to 349.8 ps
   * - core_clk skew at SS, TT and FF, flat
     - 54.2, 47.7, 44.2 ps
     - 54.3, 48.2, 44.6 ps
   * - lane spread at the block's pins, worst of SS, TT and FF
     - 37.0, 26.0, 23.5 ps
     - 37.0, 26.0, 23.5 ps
   * - fclk insertion at SS
     - 113.3 to 148.0 ps
     - 113.3 to 148.0 ps
   * - power at TT over the full-rate window
     - 61.400 mW
     - 61.405 mW
   * - IR drop
     - 0.94%
     - 0.94%
   * - utilization outside the partitions
     - 49.2%
     - 49.2%
   * - wire length
     - 391,599 um
     - 392,989 um

The clock tree's cells, places and wires are those of release 1.4 (frozen
clock_tree and the wiring comparison). The new wires beside it add coupling
in the extraction, which moves the latest core_clk arrival by 0.5 ps and the
skew by at most 0.5 ps. The lane table differs by at most 0.5 ps on any
capture register (adc1 at SS: setup +98.7 against +98.2 ps).

Function
--------

The testbench's RELOCK sweep on release 1.4's sources (make
relock-erratum) reads STICKY as 0x0F00 after a RELOCK under traffic:
FRAME_ERROR on all four lanes when the frame counter at the partitions reads
0 or 6 (release phase 6) or 5 (release phase 5) in the cycle the lanes
restart, and 0 at the other values. On the exclusion's sources STICKY is
clean at all eight values, a lane bit set before RELOCK survives it, and
the first herald word after HERALD_EN sets hit. The specification lists
the erratum.

test=exclude passes on the RTL and on both netlists from three random
starts. Coverage of the patched copy is 99.76% of lines and 99.02% of
branches; mutants 30 of 30 and 16 of 20 in control, and the review draw at
seed 4 gives 27 of 30 and 19 of 20 (runs/mutants.rst). No mutant of either
draw falls in the exclusion, which the six hand-made faults cover.

The first gate-level runs of test=exclude failed from every random start
while the RTL run passed. The slipped windows reach amplitude bins whose
boundary rows the run had not loaded, so the design read random SRAM
contents and the model its own defaults. The run now loads every row that
pulses of one or two photons can reach, slipped or not, and fails on any
class code taken from a row that was never loaded (seen to fail with only
the first set's rows loaded).

Own checks
----------

Every own check of make signoff passes but one, the spare spread at the
spare top, which stays open in signoff/pending as in release 1.4:

- scan shift through the ten chains of pnrc_top-exclude (1835 and 613 per
  partition, 1426 and 247 at the top), with the level's marked list: 188
  listed spare registers off the chains, tied low, and the 26 used spares
  on the nets that the list gives;
- four-state reset on the netlist and on the patched RTL (0 of 33 control
  outputs unknown);
- flat timing in func mode at SS, TT and FF and in scan mode at SS and FF,
  make top-lanes, utilization, the models' correlation (partition within
  0.4 ps, top within 3.7 ps);
- the constraints read back in both modes with the level's list;
- make spare-lists and make exclude-lists, make exclude-nets,
  make exclude-wiring and make exclude-gds;
- make exclude-paths (the tables above).

Open
----

- The spare spread at the spare top (204 of its 1,673 registers over
  20 um from a cluster, in the lane rows under the partitions) stays a
  listed miss.
- No mutant of either draw fell in the exclusion, so its logic rests on the
  six hand-made faults and the directed runs of test=exclude.
- The ECO's gates stand where the summed distance put them, which spreads
  channel 0's and channel 3's exclusions over two clusters each
  (herald_exclude_0 is 61.7 um long); every new path still meets timing by
  more than 70 ps.
- The partition's frame check that causes the erratum is not changed, since
  the partition is frozen; the top masks it.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the clean run's layouts,
after the recorded run:

.. code-block:: text

  SIGNOFF PASS pnrc_chan: 30 passed; not applicable: macros, antenna, levels, faults
  SIGNOFF PASS pnrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pnrc_top-mask: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS pnrc_top-spare: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS pnrc_top-exclude: 32 passed; not applicable: antenna, rebuilt

``make handoff`` then gathered 18 files from the exclusion top and the
partition, with the top's spare list marking the 26 used spares. The clean
run's make signoff took 51 minutes and exits 2 for the spare spread alone.
A clean clone with an empty HOME passed .ci/run at the same commit in 28
minutes, confined to four cores beside these runs.
