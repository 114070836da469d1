Release 1.1: power on the sustained workload
============================================

Release 1.1 cuts the block's power without changing its function, ports,
pins, outline or any target of release 1.0. Each SRAM is clocked through a
clock gate in its wrapper, and the partition's elastic buffer entries,
window register and fit registers load behind clock gates (Emmerich-PNRC
specification, sections Scan and clock gating and RTL freeze). Power is
sign-off's analysis in functional mode at TT on the activity of the
testbench's sustained workload, on the final netlists with their extraction.

Release 1.0 was built from commit e125432 and release 1.1 from commit
4852cef. A clean checkout of that commit, with an empty build
folder, ran ``make signoff handoff SIGNOFF_FLAGS=--record`` in
35 minutes with the threads of each stage pinned, and
``signoff run --release`` then judged the same layouts at both levels.

Where the power went
--------------------

The tables below were made by flow/power_split.py from sign-off's
power/instances.tsv of each run. Registers and clock gates keep their unit in
their names. The clock tree, the logic and the repair buffers of a flat
netlist do not, and stand under "no unit".

.. list-table:: pnrc_chan by unit (mW)
   :header-rows: 1

   * - Unit
     - Registers, release 1.0
     - Registers, release 1.1
     - Clock gates, release 1.1
   * - u_filter
     - 0.849
     - 0.851
     - 0
   * - u_fit
     - 0.792
     - 0.020
     - 0.001
   * - u_buffer
     - 0.483
     - 0.139
     - 0.007
   * - u_window
     - 0.290
     - 0.197
     - 0.001
   * - u_coefficients
     - 0.255
     - 0.256
     - 0.006
   * - u_capture
     - 0.049
     - 0.048
     - 0
   * - u_edge
     - 0.041
     - 0.042
     - 0
   * - no unit (registers of pnrc_chan itself)
     - 0.193
     - 0.191
     - 0
   * - clock tree (no unit)
     - 1.202
     - 0.800
     -
   * - combinational (no unit)
     - 0.111
     - 0.073
     -

.. list-table:: Power by kind (sign-off's figures, mW)
   :header-rows: 1

   * - Figure
     - pnrc_chan 1.0
     - pnrc_chan 1.1
     - pnrc_top 1.0
     - pnrc_top 1.1
   * - power_mw
     - 4.271
     - 2.631
     - 88.259
     - 54.193
   * - sequential
     - 2.952
     - 1.743
     - 0.743
     - 0.748
   * - clock
     - 1.206
     - 0.814
     - 2.836
     - 2.320
   * - combinational
     - 0.112
     - 0.074
     - 0.194
     - 0.189
   * - leakage
     - 0.015
     - 0.016
     - 1.185
     - 1.181
   * - macro (SRAMs' own Liberty power, their stated power and the partitions)
     - 0
     - 0
     - 84.487
     - 50.936

.. list-table:: pnrc_top by part (mW)
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
   * - stated SRAM power (3 mW each 128x64 and 256x64, 6 mW each 256x128)
     - 39.000
     - 39.000
   * - SRAMs' own Liberty power, nine
     - 28.404
     - 1.413
   * - four partitions, each its own run
     - 17.083
     - 10.524
   * - the top's own cells
     - 3.773
     - 3.257
   * - of which the top's clock tree
     - 2.818
     - 2.298

Each SRAM drew 3.03 mW at its clock pin in release 1.0, 1.345 pJ on each
edge of every core cycle. Behind its gate it now draws that energy only in
cycles with an access, and 0.129 mW of its 0.13 to 0.17 mW is leakage. In
the workload's activity a boundary SRAM is enabled in 0.71% of core cycles
and a histogram SRAM in 1.26%, because each channel gives a result in 0.52%
of the cycles over the whole run (res_valid toggles 1.16e7 times a second).
The workload's throughput window gives 125 results per 1,000 cycles, but the
activity covers the whole run, configuration included. At the full rate of
one result every 8 cycles the gated SRAMs and registers would be enabled far
more often. That figure was not computed.

In the partition the fit's products and results fell from 0.792 to 0.021 mW
and the buffer entries from 0.483 to 0.146 mW with their gates. The window
unit keeps its sample history ungated (0.197 mW), since it feeds the matched
filter on every cycle. The clock tree fell from 1.202 to 0.800 mW because
the subtrees behind the new gates stop with them.

Timing, clocks and supply
-------------------------

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 (e125432)
     - Release 1.1 (4852cef)
     - Run
   * - setup at SS
     - pnrc_chan +35.7, pnrc_top +78.7, flat +35.6 ps
     - pnrc_chan +32.7 ps, pnrc_top +73.7 ps, flat +32.5 ps
     - sign-off; make top-flat
   * - hold at FF
     - pnrc_chan +9.6, pnrc_top +8.5, flat +10.1 ps
     - pnrc_chan +10.1 ps, pnrc_top +10.5 ps, flat +10.1 ps
     - sign-off; make top-flat
   * - core_clk insertion at SS, top and partitions
     - 273.4 to 338.3 ps
     - 295.1 to 346.2 ps
     - make top-flat
   * - core_clk skew at SS, TT, FF
     - 64.9, 54.6, 49.4 ps
     - 51.1, 44.5, 40.8 ps
     - make top-flat
   * - lane spread at the block's pins, SS, TT, FF
     - 31.0, 22.3, 17.1 ps
     - 51.3, 36.0, 30.4 ps
     - make top-lanes
   * - fclk insertion at the block's pins, SS
     - 109.4 to 133.2 ps
     - 115.8 to 150.3 ps
     - make top-lanes
   * - static IR drop, top VDD / VSS
     - 1.31% / 1.28%
     - 0.81% / 0.78%
     - sign-off ir
   * - static IR drop, partition VDD / VSS
     - 0.43% / 0.40%
     - 0.42% / 0.47%
     - sign-off ir
   * - utilization, partition / top outside the partitions
     - 58.1% / 49.0%
     - 57.6% / 49.0%
     - make chan-check-final, make top-utilization
   * - synthesized cells, partition / top
     - 12,676 / 7,282
     - 11,981 / 7,335
     - sign-off size

The partition's synthesized netlist lost 695 cells, since a gated entry needs
no load multiplexer. Its floorplan had sized the core from each netlist, so
the first gated partition came out 74.52 um high against the frozen 77.49
um, reached 60.1% routed utilization and failed the partition's floorplan
check. The core now keeps the 279 rows frozen with the RTL.

Flat timing at the SRAMs (make top-flat, func mode), the worst over the
nine SRAMs of each kind of path:

.. list-table:: SRAM paths, flat
   :header-rows: 1

   * - Path
     - Release 1.0
     - Release 1.1
   * - setup at SS into an SRAM's pins
     - +84.9 ps (u_hist3)
     - +115.8 ps (u_hist3)
   * - setup at SS out of an SRAM
     - +108.2 ps (u_bnd3)
     - +101.5 ps (u_bnd0)
   * - hold at FF into an SRAM's pins
     - +13.7 ps (u_hist0)
     - +15.7 ps (u_hist3)
   * - setup at SS into an SRAM gate's enable
     - no gate
     - +139.0 ps (u_hist0)
   * - setup at SS from a partition's res_valid to its boundary SRAM's gate
     - no gate
     - +205.3 ps (u_bnd0)
   * - hold at FF into an SRAM gate's enable
     - no gate
     - +121.5 ps (u_bnd3)

The boundary SRAMs keep their gates, because the far partitions' res_valid
reaches the gate's enable with more than 200 ps to spare at SS.

The partition's gated registers, from make chan-gating (at SS for setup and
FF for hold). The figures come from its session in the layout tool at commit
892633f, run on the final layout of the 4852cef run and on that of release
1.0, whose buffer entries were read under their old name (u_buffer.memory).
In the clean run itself make chan-gating ran in the open tools, which read
2.4 ps more hold into the window register and 17.4 ps more setup from the
``res_`` registers to the ports than the layout tool. Which of the two is
nearer sign-off's timing on these groups was not checked.

.. list-table:: Gated register groups, pnrc_chan
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
   * - setup into ``res_`` registers
     - +40.4 ps
     - +38.1 ps
   * - setup out of the fit results
     - +40.4 ps
     - +41.2 ps
   * - hold into the window register
     - +27.7 ps
     - +24.4 ps
   * - hold into the buffer entries
     - +26.9 ps
     - +25.2 ps

The tree builder already balanced each new gate's subtree: the clock stage
found every gate's registers within 5 ps of the free registers of their
clock at the placement estimate (the window gate's at 5.0 ps, the most) and
moved or lengthened none of them.

Runs
----

- A first partition with the gated RTL reached GDS in the working build
  folder. Its rtl check stopped, because the buffer's memory array, written
  by eight gated processes, became a memory cell that the check cannot
  model (read_slang: ``$mem_v2``), and the floorplan check failed at 60.1%.
  Each entry became a register of its own, and the core kept its frozen
  rows. That run's power was 2.694 mW.
- A top with the gated wrappers and release 1.0's partition views was routed
  in a worktree of its own. Its clock stage counted nine SRAM gates, and the
  SRAMs' own power fell from 28.40 to 1.41 mW in ``signoff run --only
  power``.
- In the working build folder at commit dd04a48's sources, the partition's
  full sign-off failed only rebuilt (views not yet committed) and record
  (power and cells against release 1.0's record), and the top's only record
  and levels. The clean run below repeats it from an empty folder.
- The clock stage's SRAM count was seen to fail on release 1.0's placed top,
  which has no SRAM gates (``clock: 0 SRAM clock gates on core_clk for 9
  SRAMs``), and make chan-gating on release 1.0's partition, which has no
  entry registers (``gated: FAIL no register matches entries``).

Sign-off
--------

.. list-table:: Verdicts
   :header-rows: 1

   * - Run
     - Verdict
   * - make signoff, pnrc_chan
     - SIGNOFF PASS pnrc_chan: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   * - make signoff, pnrc_top
     - SIGNOFF PASS pnrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - release, pnrc_chan
     - SIGNOFF PASS pnrc_chan: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   * - release, pnrc_top
     - SIGNOFF PASS pnrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of the run passed: flat timing in func mode at SS, TT and
FF and in scan mode at SS and FF, the lane checks of both levels, make
chan-gating, the partition's floorplan and scan check, the top's
utilization, the scan shift simulation through all ten chains, the
four-state reset check on both levels' netlists, the models' correlation
with flat timing (worst 0.4 ps for the partition's model and 3.7 ps for the
top's, against the 5 ps margin) and the read-back of both hand-off SDC files.
make handoff wrote 16 files with their manifest.

Excerpts of the sign-off reports::

   PASS  equiv        5 of 5 items passed, 81 s
   PASS  slack        30 of 30 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  routing      5 of 5 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 250 s
   PASS  power        4 of 4 items passed, 478 s
   PASS  drc          3 of 3 items passed, 513 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_latency_cycles=19 bench_classified_per_kcycle=125 synth_cells=11981 die_area_um2=4151 core_area_um2=3872.6 cell_area_um2=2207 wire_leng
   SIGNOFF PASS pnrc_chan: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  clocks       16 of 16 items passed, 304 s
   PASS  routing      6 of 6 items passed, 324 s
   PASS  power        8 of 8 items passed, 363 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 648 s
   PASS  drc          3 of 3 items passed, 700 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_latency_cycles=19 bench_classified_per_kcycle=125 synth_cells=7335 die_area_um2=38636 core_area_um2=37579 cell_area_um2=2377.1 wire_len
   SIGNOFF PASS pnrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout pictures of this run are runs/pnrc_chan_final.png and
runs/pnrc_top_final.png, drawn by make from the final DEF of each level.
make rewrites them and runs/signoff.csv, which are committed files, so the
hand-off manifest marks the checkout as dirty (commit 4852cef-dirty). The
commit after this run adds those three files as they came out.

Open
----

- The power figure averages the whole workload run. The power at the full
  result rate was not computed.
- Lane 0's frame bit reaches its capture registers 19 ps later than in
  release 1.0, because legalization spread the seven port-stage buffers of
  adc0_frame over 13 um of the rows under the partition instead of 2.5 um.
  Lane 0's spread at the block's pins is 51.3 ps at SS against the 60 ps
  limit.
- Two new mutants in the partition survive the locked testbench (runs/
  mutants.rst): sign bits in the window and in a partial product that the
  workload's pulses do not set.
- The SRAMs are timed by their single typical view, so every SRAM path and
  gate-enable slack above is an estimate.
