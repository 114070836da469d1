pnrc_chan sized from its measured growth
========================================

The first routed partition stood at 52.7% utilization against the
specification's 58%, because the clock trees, port buffers and repair grew
the synthesized cells and scan twins by 4.5% and not by the 15% that the
floorplan had assumed. The floorplan now takes the measured growth, which
gives a core of 279 rows (51.408 x 75.330 um) in place of 307. The partition
was rebuilt with ``make chan`` and signed off with ``make chan-signoff`` at
commit 8398118, after the testbench passed.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 307 rows (2029bc6)
     - 279 rows (8398118)
   * - die
     - 53.568 x 85.050 um
     - 53.568 x 77.490 um
   * - utilization at sign-off
     - 52.7%
     - 58.4%
   * - setup slack at SS, func
     - +34.6 ps
     - +36.5 ps
   * - hold slack at FF
     - +9.5 ps
     - +5.8 ps
   * - router violations
     - 0
     - 0
   * - static IR drop
     - not run (no workload)
     - 0.48% (3.36 mV), fed at the partition's M5 pins
   * - power on the workload
     - not run
     - 4.25 mW

Sign-off passed 24 checks, among them bench, coverage (100% of lines and
98.6% of branches of the partition's RTL), equiv, rtl, crossings, slack in
both modes at SS, TT and FF, clocks, electrical, routing, grid, power, ir, drc
and lvs. Three failed:

::

  FAIL  mutants      1 of 2 items passed, 887 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  FAIL  gatesim      14 of 16 items passed, 825 s
          fail synth/test=registers: fails from seed1, seed2, seed3: BENCH FAIL cycle 1616:
          boundary 1 row 5 read 0000000000000000600af9a1ac267372, expected c5daa8fb4bc92246
  FAIL  record       11 of 14 items passed, 0 s

The mutant score was the testbench's. The gate-level run failed only from
random start states, in the registers run: the testbench compared a refused
write against its own record of a row that nothing had written, which starts
random in those runs, and now reads the row first. The record failed because runs/signoff.csv still holds the first
layout's areas and lacks the bench figures; it was written again by the next run.

The testbench was then extended for the surviving mutants of both levels.
The same layout, run again at commit b46e80b with
``signoff run signoff/pnrc_chan.toml --record``, gave SIGNOFF PASS with 26
checks passed: gatesim passes from every start state, and the mutant check
catches 28 of 30 mutants (93.3%) and 19 of 20 in control logic (95%).

::

  PASS  gatesim      16 of 16 items passed, 797 s
  SIGNOFF PASS pnrc_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
