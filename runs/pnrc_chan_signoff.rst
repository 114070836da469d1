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

The chains were later restitched (each runs from the register nearest its
scan input and ends on the nearest register that reset clears, next to its
scan output), the abstract's obstructions were cut back from the pins, and
the views were committed under views/ and listed under [[rebuilt]]. The
partition run at commit 872f9ae gave SIGNOFF PASS with 28 checks (setup
+35.7 ps at SS, hold +9.6 ps at FF, IR drop 0.43%, utilization 58.1%):

::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        30 of 30 items passed, 94 s
  PASS  drc          3 of 3 items passed, 423 s
  PASS  ir           2 of 2 items passed, 517 s
  PASS  mutants      2 of 2 items passed, 556 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pnrc_chan: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults
