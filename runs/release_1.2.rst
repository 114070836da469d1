Release 1.2: herald mask ECO
============================

Release 1.2 adds HERALD_MASK (CTRL bits 11:8), which takes a channel out of
the multiplexing choice while its pulses are still classified, counted and
reported. It is an ECO on the routed release 1.1 top (Emmerich-PNRC
specification, section Herald mask ECO). rtl/, model/ and the flow scripts
that build the release 1.1 layouts are unchanged, so make rebuilds the
release 1.1 partition and top and starts the ECO stage from the top's final
layout. The partitions are not touched.

Every figure below comes from one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit 2f844b3 with an empty build folder, followed
by ``make handoff``, unless a line says otherwise. The run took 24 minutes
with the threads of each stage pinned. The same run at commits 1f62600 and
d15657c, before the last testbench cases, gave the same layouts and
figures.

The patch in brief
------------------

eco/rtl.patch adds the mask register to the core registers, loaded under the
CTRL write condition and cleared by core reset only, the mask term in the
decision's hit, and the field in the CTRL read data. The ECO stage
(flow/pnrc_top/mask_eco.tcl) makes the same change in the layout:

.. list-table:: ECO stage log (build/pnrc_top_mask/eco.log)
   :header-rows: 1

   * - Found by query
     - Net or cell
   * - CTRL load and its complement (hold gate of channel_enable[0])
     - _06404_, _06405_
   * - synchronized core reset, shared by the four channel enables
     - net3733
   * - clock of the CTRL registers, ungated
     - clknet_leaf_2_clock_tap_3_output from clkbuf_leaf_2_clock_tap_3_output
       (BUFx12f)
   * - request_data[8] to [11], true copies nearest the CTRL registers
     - net3936, net8961, net3950, net3953
   * - not n = 1 of channels 0 to 3 (OR3 feeding hit and chosen only)
     - _06875_, _06963_, _06933_, _06904_
   * - core request, write complement and CTRL decode for the read-back
     - _04987_, _05556_, _05498_
   * - chain 8 (1,422 registers), joined at its link nearest the CTRL
       registers
     - SI of u_core_registers.channel_enable[1]

The stage adds 21 cells: four SDFHx1 mask registers with an AO32 hold gate
and an INVx3 mask driver each, next to the CTRL registers at x = 192 to
195 um; four OR2 gates beside the decision's OR3 gates at x = 208 to 230 um;
four AO21 gates at the response registers, and one AND3 read select. The log
names each mask register's clock driver::

  mask: u_core_registers.herald_mask\[0\]$_DFFE_PP_ clocked on clknet_leaf_2_clock_tap_3_output by clkbuf_leaf_2_clock_tap_3_output (BUFx12f_ASAP7_75t_L), the leaf of channel_enable[0]

All start cells were locked during legalization, and the stage stops if any
of them moved. 50 nets were touched and routed again, with no router
violation after the second pass.

Lane 0's frame stage
~~~~~~~~~~~~~~~~~~~~

The seven buffers of adc0_frame's port stage lay at x = 58.3 to 71.5 um in
release 1.1, although the frame pin and the partition's frame pin are both
at x = 78.108 um. The lane rows from x = 75 to 79.9 um were full of repair
buffers of the histogram engine's nets (rebuffer* cells), which took the
sites beside the other port stages. The first free column lies at
x = 79.92 um, in the histogram engine's region, where the legalizer puts no
cell from outside the engine: a first attempt that left the buffers to the
legalizer spread them over 15.2 um. The stage therefore places the seven
buffers itself, one a row, in the lowest seven lane rows at x = 79.92 um.

Sign-off of the ECO
-------------------

``signoff run signoff/pnrc_top_mask.toml`` (pnrc_top-mask) reads the
resynthesized patched RTL as files.synth (7,362 cells against 7,335) and the
ECO's layout, with [frozen] against the release 1.1 final layout:

.. list-table:: ECO figures from sign-off
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 21
     - 64 at most
   * - cells_removed
     - 0
     - 16 at most
   * - cells_moved
     - 7, the frame stage named under except
     - 16 at most
   * - cells_resized
     - 0
     -
   * - nets_rerouted
     - 206
     -

Excerpts::

  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  goals        7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF OPEN pnrc_top-mask (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Before and after
----------------

Release 1.1's top was measured again in the same run, with power over the
same window. Timing is sign-off's unless it names make top-flat, whose
figures hold for the whole hierarchy.

.. list-table:: Release 1.1 top and release 1.2 top
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup at SS, pnrc_top (sign-off)
     - +73.7 ps
     - +86.2 ps
   * - hold at FF, pnrc_top (sign-off)
     - +10.5 ps
     - +10.5 ps
   * - setup at SS, flat (make top-flat)
     - +32.5 ps
     - +32.5 ps
   * - hold at SS and FF, flat
     - +26.5 ps, +10.1 ps
     - +26.5 ps, +10.1 ps
   * - core_clk insertion at SS, flat
     - 295.1 to 346.2 ps, 9,859 registers
     - 295.0 to 346.2 ps, 9,863 registers
   * - core_clk skew at SS, TT and FF, flat
     - 51.1, 44.5, 40.8 ps
     - 51.2, 44.5, 40.8 ps
   * - lane spread at the block's pins, SS (lanes 0 to 3)
     - 51.3, 21.5, 38.0, 12.3 ps
     - 34.1, 21.5, 38.0, 12.3 ps
   * - lane spread at TT
     - 36.0, 15.3, 26.5, 8.9 ps
     - 24.2, 15.3, 26.5, 8.9 ps
   * - lane spread at FF
     - 30.4, 15.8, 23.6, 11.3 ps
     - 22.0, 15.8, 23.6, 11.3 ps
   * - lane 0 worst setup at SS, at the pins
     - 73.6 ps
     - 88.3 ps
   * - fclk insertion at SS
     - 115.8 to 150.3 ps
     - 115.8 to 150.3 ps
   * - static IR drop, VDD and VSS
     - 1.27%, 1.20%
     - 1.27%, 1.20%
   * - power, sustained window, pnrc_top with partitions and SRAMs
     - 65.94 mW
     - 65.95 mW
   * - utilization outside the partitions
     - 49.0%
     - 49.0%

Release 1.0 had a lane 0 spread of 31.0 ps at SS. At SS the frame bit's
delay less fclk insertion fell from 128.0 to 83.7 ps on its rising-edge
register (make top-lanes). The spread of 34.1 ps now lies between data bits,
from 76.6 ps (bits 8, 12 and 13 on the falling edge) to 110.8 ps (bit 31 on
the rising edge), whose port stages the ECO does not move.

Power over the sustained window
-------------------------------

The workload run prints FIGURE sustained_from_ns 31134.834 and
sustained_to_ns 32813.077: 1,888 cycles in which every channel gives exactly
one result every 8 cycles (236 each) and no bus access ends. Both levels'
[power] read only that window. The partition was measured again on its
release 1.1 layout, and the top's power takes that figure for each copy (the
ECO run's note: "each pnrc_chan counts with the 4.183 mW of its own run").

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Level
     - Release 1.1, whole run
     - Release 1.1, window
     - Release 1.2, window
     - Goal
   * - pnrc_chan
     - 2.63
     - 4.18
     - 4.18 (same layout)
     - 3.80
   * - pnrc_top
     - 54.19
     - 65.94
     - 65.95
     - 68.0

In the window a partition draws 2.38 mW in registers, 0.87 mW in its clock
tree and 0.93 mW in logic, against 0.07 mW of logic over the whole run. The
partition misses its goal of 3.80 mW by 0.38 mW. It is frozen at its release
1.1 layout for this release, so no change was attempted, and the goal stands
in signoff/pending. The partition's sign-off is therefore SIGNOFF OPEN, and
so are the two top runs, whose levels check reads it.

Release runs
------------

``signoff run --release`` judged the same layouts against the record that
the run wrote. An open item fails there:

::

  SIGNOFF FAIL pnrc_chan (not signed off): 28 passed; failed: goals
  SIGNOFF FAIL pnrc_top (not signed off): 29 passed; failed: levels
  SIGNOFF FAIL pnrc_top-mask (not signed off): 30 passed; failed: levels

The partition fails only its power goal over the window, and each top only
its levels check, which reads the partition's open verdict. The record check
passed at every level.

What was not run or not met
---------------------------

- The partition's power goal at the full rate, above.
- No mutant of the patched RTL's draw fell in the mask logic, so the draw
  says nothing about it. Hand-made faults were run instead: the mask taking
  effect one cycle late, a refused write changing the mask, and RELOCK
  clearing it each fail a mask run, and the patched bench fails on the
  unpatched RTL.
- Chain 8 has 1,426 registers, and the scan shift simulation passed through
  all ten chains on the ECO's netlist.
