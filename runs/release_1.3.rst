Release 1.3: partition power at the full rate
=============================================

Release 1.3 brings the partition under its power goal over the workload's
sustained window, where every channel gives one result in eight cycles. The
partition's RTL was changed for power and the partition was implemented
again under its frozen interface. Both tops keep their release 1.2 layouts:
their layout stages read release 1.2's partition abstract and models, kept
in views/release_1.2, while their sign-off, flat timing and hand-off views
read the routed partition's own.

Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit e1e4bfa with an empty build folder, followed
by ``make handoff``, unless a line says otherwise. The run took 36
minutes with the threads of each stage pinned.

Where the power went
--------------------

The split is made by flow/power_split.py from sign-off's per-instance power
and activity over the window (TT, func mode). Registers are grouped by their
RTL name, the clock tree by branch with each buffer shared by the sinks
behind it, and each logic cell by the registers that it reaches first. The
lane delay cells are counted with the clock tree here and as logic by
sign-off, so the kinds differ from sign-off's by 0.007 mW.

.. list-table:: pnrc_chan over the window by unit and kind, mW (release 1.2 at 2f844b3, release 1.3 at e1e4bfa)
   :header-rows: 1

   * - Unit
     - Registers
     - Clock tree
     - Logic
     - Total, release 1.2
     - Total, release 1.3
   * - u_filter
     - 1.068 to 0.581
     - 0.329 to 0.223
     - 0.614 to 0.599
     - 2.011
     - 1.403
   * - u_window
     - 0.312 to 0.330
     - 0.100 to 0.108
     - 0.054 to 0.057
     - 0.466
     - 0.495
   * - u_buffer
     - 0.268 to 0.268
     - 0.097 to 0.108
     - 0.106 to 0.113
     - 0.471
     - 0.489
   * - u_coefficients
     - 0.260 to 0.006
     - 0.150 to 0.031
     - 0.001 to 0.001
     - 0.412
     - 0.038
   * - the partition's own registers and ports
     - 0.196 to 0.064
     - 0.083 to 0.045
     - 0.016 to 0.016
     - 0.295
     - 0.125
   * - u_fit
     - 0.152 to 0.147
     - 0.049 to 0.050
     - 0.073 to 0.078
     - 0.274
     - 0.276
   * - u_edge
     - 0.054 to 0.053
     - 0.016 to 0.021
     - 0.063 to 0.025
     - 0.133
     - 0.099
   * - u_capture
     - 0.070 to 0.070
     - 0.051 to 0.051
     - 0.000 to 0.000
     - 0.122
     - 0.121
   * - all
     - 2.380 to 1.520
     - 0.877 to 0.637
     - 0.927 to 0.889
     - 4.183
     - 3.046

In release 1.2 an ungated register drew about 1.43 uW with a static input
and 1.8 to 2.1 uW with data behind it. The largest items were
u_filter.products (448 registers, 0.804 mW), u_window.delayed (128, 0.269),
u_filter.filter_partial (136, 0.257), the coefficient and weight operands
(176, 0.259), row_data_q (64, 0.091) and res_amplitude with res_slope (32,
0.046). The ungated core_clk tree drew 0.653 mW over 1,133 sinks, 588 of
them in the filter; the fclk tree 0.055 mW. The filter's multipliers and
adders drew 0.614 mW of logic, and repair and port buffers 0.156 mW. The
nets that toggle most are the frame count input and its register, the
elastic buffer's read pointer and the edge detector's lockout count, at one
toggle a cycle or near it.

.. list-table:: Changes, each from the split (the RTL freeze rows of the specification give the reasons)
   :header-rows: 1

   * - Change
     - Expected saving
     - Measured
   * - the coefficient and weight operands, the row address and data and
       res_amplitude with res_slope behind four new clock gates
     - 0.40 mW of registers, and up to 0.16 mW of the ungated tree for 272
       sinks
     - 4.183 to 3.813 mW on the first layout with these gates alone
       (working folder, before commit a857f44): registers -0.439 mW, clock
       tree -0.015 mW, logic +0.083 mW, since synthesis and repair gave
       0.09 mW more repair buffers and the tree builder six more ungated
       leaf buffers
   * - the matched filter's pair sums and whole sum in place of its
       products and half sums (584 to 308 registers)
     - 0.50 mW of registers and about 0.1 mW of the ungated tree
     - 3.813 to 3.041 mW on the next layout (working folder, commit
       a857f44): u_filter registers 1.068 to 0.581 mW, its tree share 0.329
       to 0.224 mW; its logic stays at about 0.60 mW, because the pair's sum
       shares the multipliers' final adder
   * - the lane pins without port buffers and the wires out of the tops'
       openings (layout only, no power aim)
     - none
     - 3.046 mW in the clean run

Candidates dropped on the window's figures: the window unit's selection
logic settles every cycle but is taken once in eight, and draws 0.050 mW;
holding its inputs would need another copy of the sample history, which the
filter reads every cycle. The clock tree's buffers were not resized and its
leaf fanout not changed: the ungated core_clk tree fell from 0.653 to
0.426 mW with its sinks (1,133 to 587), and resizing moves the core_clk
insertion at the partition's pin, which is held within 10 ps of release
1.2's. Drive strengths were not lowered by power recovery, because the goal
is met with 0.75 mW to spare and the setup margin is kept.

The partition
-------------

.. image:: pnrc_chan_final.png
   :width: 300

The routed partition (make chan-final-image). The vertical red wires are
M5, and the ten wide ones are its supply straps.

The routed partition has 2,448 registers (2,720 in release 1.2), 11,751
cells after synthesis and a routed cell area of 2,105.7 um2, 55.0% of its
frozen core. Its pins, pin order and size equal release 1.2's abstract::

  partition_pins: size 53.568 x 77.49 um, 177 pins compared (175 signal, 2 supply) by direction, use and every rectangle
  partition_pins: pin order south 34, north 79, west 0, east 62
  partition_pins: pass

The same check on a copy of release 1.2's abstract with adc_data[0] moved by
one M5 track (0.048 um) fails::

  partition_pins: fault pin adc_data[0] shapes M5 1.872 0 1.896 0.5, reference M5 1.824 0 1.848 0.5
  partition_pins: FAIL 1 differences from the reference abstract

The tops reach into a partition on an edge's pin layer within 1 um of that
edge and beside its supply pins, and both tops also have a few supply wires
of their own over it, such as an M5 strap that ends 1.9 um inside. A first
layout without blockages there shorted its fclk leaf to that strap's end:
the merged release 1.1 top failed LVS (VDD to VSS through u_chan0 and
u_chan1) and DRC (six M5 bends). The route stage now blocks the pin layer's
strips outside each pin's track, the columns beside the supply pins and
each of the 991 shapes that either top has drawn over a partition, which
flow/pnrc_chan/top_metal.py lists from the tops' GDS (make top-metal checks
the list against the tops of each run). checks/partition_edges.py and
checks/partition_clearance.py pass on the routed partition. The first fails
on a copy with a wire added in a supply column and on one with a wire along
the north strip, the second on a list with a top shape over a partition
wire and on one with a shape 0.014 um from it. Release 1.2's partition fails
the edge check: an fclk jog on M5 lies in the south strip and 950 shapes in
the supply columns, all under its own abstract's obstructions, which the
tops were routed around.

Core_clk insertion at the partition's clock pin, from the timing models of
each run (make chan-views):

.. list-table:: core_clk network latency from the partition's pin (ps)
   :header-rows: 1

   * - Corner
     - Release 1.2, least to most
     - Release 1.3, least to most
   * - SS
     - 95.8 to 131.1
     - 100.7 to 133.9
   * - TT
     - 71.2 to 97.6
     - 74.2 to 100.7
   * - FF
     - 57.3 to 79.4
     - 59.3 to 82.6

The earliest arrival moves by 4.9 ps at SS and 2.0 ps at FF and the latest
by 2.8 and 3.2 ps, within the 10 ps that the top's core_clk tree was
balanced for. The partition's skew is 10.6 ps (sign-off).

Each lane's capture at the partition's pins against release 1.2's table
(make chan-lanes-check)::

  lane_compare: slow 66 registers, spread 3.2/2.8 ps, worst setup delta -3.4 ps (adc_data[3]), worst hold delta +3.9 ps (adc_data[30]), insertion 99.2 to 100.7/101.2 to 102.6 ps
  lane_compare: typical 66 registers, spread 3.1/3.2 ps, worst setup delta -2.7 ps (adc_data[30]), worst hold delta +3.0 ps (adc_data[30]), insertion 72.4 to 75.4/74.1 to 76.8 ps
  lane_compare: fast 66 registers, spread 6.7/6.4 ps, worst setup delta -1.9 ps (adc_data[30]), worst hold delta +2.7 ps (adc_data[30]), insertion 57.7 to 61.4/59.5 to 62.6 ps
  lane_compare: fast fclk insertion latest 61.4/62.6 ps, mean 59.6/61.2 ps
  lane_compare: pass

A first layout kept repair's port buffers on the lane pins and lost 27 ps of
lane setup; the clock stage now takes them off before the lane delays go in,
so each bit runs pin, delay cell, capture pair as in release 1.2. The clean
run at commit e321e3e then failed this check by 0.3 ps (adc_data[8]'s hold
at SS 5.3 ps over the table), because its pin wire went down to M3 beside a
top wire that the list had kept as a wide blockage. The table check is seen
to fail there and on a copy with one hold slack 6 ps worse. The clean run at
28fa44d passed it, but its picture showed that each supply column's
blockage ran on to the next strap and took most of M5 (688 um of M5 wire
in the partition, against 9,555 um in release 1.2 and 9,123 um now): 28 of the 32 data pins went down to M3 at the pin. With
the columns cut at their clearance, 29 of the 32 run up on M5 as in
release 1.2.

Sign-off
--------

.. list-table:: Sign-off at commit e1e4bfa
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power
     - IR drop, VDD and VSS
   * - pnrc_chan
     - SIGNOFF PASS, 28 checks
     - +36.6 ps
     - +8.2 ps
     - 3.046 mW (goal 3.80)
     - 0.49% and 0.42%
   * - pnrc_top (release 1.1 top, the ECO's start)
     - SIGNOFF PASS, 29 checks
     - +71.1 ps
     - +4.9 ps
     - 61.39 mW (goal 68.0)
     - 0.94% and 0.89%
   * - pnrc_top-mask (the released top)
     - SIGNOFF PASS, 30 checks
     - +85.8 ps
     - +4.9 ps
     - 61.40 mW (goal 68.0)
     - 0.94% and 0.89%

Excerpts::

  SIGNOFF PASS pnrc_chan: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  PASS  power        4 of 4 items passed
          note: activity is counted from 31134.8 to 32813.1 ns of the run's 41541.2

  SIGNOFF PASS pnrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  levels       build/signoff-chan-full/report.json says PASS
          note: each pnrc_chan counts with the 3.046 mW of its own run

  PASS  frozen       8 of 8 items passed, 109 s
          note: placement: frozen.except allows 7 changes
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS pnrc_top-mask: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's hold at FF in its own run falls from +10.5 to +4.9 ps, at
scan_in[7] into u_chan3's scan_in[1], whose hold the partition's model
carries to the top, and the partition's from +10.1 to +8.2 ps, at
core_rst_n into sts_epoch. The pnrc_top-mask frozen and goals items read
0 changes in pins, pin order, outline, M8, V8 and M9, 7 moved cells (the
frame stage under except), 21 cells added and 0 removed. Flat timing, which
reads both netlists, gives +10.1 ps at FF.

Both tops' final layouts are those of release 1.2:

.. list-table:: SHA-256 of the final DEFs
   :header-rows: 1

   * - Layout
     - Release 1.2 (2f844b3)
     - Release 1.3 (e1e4bfa)
   * - build/pnrc_top/final.def
     - 3394ec374ff0e730...
     - 3394ec374ff0e730...
   * - build/pnrc_top_mask/final.def
     - 90e45293334ca598...
     - 90e45293334ca598...

The project's own checks on the ECO's top
-----------------------------------------

.. list-table:: Flat timing, both levels' final netlists and extractions (make top-flat)
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - core_clk at the registers (ps)
     - Skew (ps), release 1.2
   * - func SS
     - +35.7
     - +25.4
     - 295.0 to 349.2
     - 54.2, 51.2
   * - func TT
     - +147.6
     - +15.6
     - 212.6 to 260.3
     - 47.7, 44.5
   * - func FF
     - +183.8
     - +10.1
     - 167.0 to 211.2
     - 44.1, 40.8
   * - scan SS
     - +119.7
     - +25.4
     - 295.0 to 349.2
     - 54.2
   * - scan FF
     - +301.7
     - +10.1
     - 167.0 to 211.2
     - 44.1

.. list-table:: Lane capture at the block's pins (make top-lanes), spread in ps, release 1.2 then release 1.3
   :header-rows: 1

   * - Lane
     - SS
     - TT
     - FF
     - fclk insertion at SS (ps)
   * - 0
     - 34.1, 33.8
     - 24.2, 24.1
     - 22.0, 22.3
     - 113.8 to 148.0
   * - 1
     - 21.5, 22.4
     - 15.3, 16.2
     - 15.8, 16.6
     - 113.5 to 147.8
   * - 2
     - 38.0, 37.0
     - 26.5, 26.0
     - 23.6, 23.5
     - 113.5 to 147.7
   * - 3
     - 12.3, 13.3
     - 8.9, 9.9
     - 11.3, 12.2
     - 113.3 to 147.6

Every capture register keeps positive setup and hold at the block's pins:
worst setup 85.6 ps at SS (lane 2), worst hold 297.1 ps at FF. Against flat
timing on the same pins the partition's new models are within 0.4 ps and
the top's hand-off models within 3.7 ps (make chan-correlation and make
top-correlation). The scan shift simulation passes through all ten chains
(1,835 and 613 registers in each partition, 1,426 and 247 in the top), the
four-state reset check leaves 0 of 12 partition and 0 of 33 top control
outputs unknown on the netlists, and the top's utilization outside the
partitions stays at 49.0%. make handoff rebuilt the hand-off views with the
new partition's abstract, models, netlist and extraction.

Mutants and coverage
--------------------

The partition's draw catches 29 of 30 (one more proved equivalent) and 20 of
20 in control. Its survivor inverts res_amplitude[15], which the top leaves
unconnected; runs/mutants.rst lists it. Both tops' draws catch 30 of 30 and
16 of 20, leaving 93, 96, 104 and 109 as in release 1.1. Coverage is 100%
of lines and 98.6% of branches in the partition and 99.8% and 99.0% in the
ECO's top.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the clean run's layouts, one
level after the other, with nothing in signoff/pending::

  SIGNOFF PASS pnrc_chan: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  SIGNOFF PASS pnrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS pnrc_top-mask: 31 passed; not applicable: antenna, rebuilt, faults

The release bars add the record check against runs/signoff.csv, which the
clean run renewed with --record.

What was not run or not met
---------------------------

- The split's clock-tree shares are by sink count, not by load.
- Three of the 32 lane data pins take their wire to M3 at the pin, where
  release 1.2 ran them on M5. The table check passes with 1.1 ps to spare
  at SS, and the latest fclk arrival at FF is 1.2 ps earlier than release
  1.2's.
- The per-level hold at FF is 4.9 ps at the tops (a scan input into a
  partition) and 8.2 ps in the partition, against 10.5 and 10.1 ps in
  release 1.2; flat hold stays at 10.1 ps.
- The core_clk skew across both levels rises from 51.2 to 54.2 ps at SS
  (limit 100 ps), since the partition's tree is up to 4.9 ps later.
- Only the seed-1 draw of mutants was run on the new RTL.
