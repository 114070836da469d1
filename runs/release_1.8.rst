Release 1.8: the lane arming mend
=================================

Release 1.8 mends the elastic buffer's arming rule on every level and
tightens the testbench's histogram read check to the documented window. The
RTL change is eco/lane_arm_rtl.patch, applied with the two testbench patches
last to every level's copy of the sources. The three partitions are laid
out again and no top is.

The failing cases
-----------------

The read side left its 16-cycle hold once its count was done and the
synchronized write pointer read zero, and released the lane reset in the
same step. The write side is reset only through its reset synchronizer on
fclk, so a stopped fclk keeps its pointer, and a resuming one writes up to
two entries in its old state before that synchronizer asserts. A zero in
the hold therefore did not prove a reset. test=fclk_resume stops an fclk
low right after the write that leaves the write pointer at 0 with a frame
entry captured, in four cases, and resumes it on its old grid. On the
exclusion's sources without the mend (make lane-arm-before) every case
fails at seeds 1 to 3. The lines of seed 1:

.. code-block:: text

   lane 3 stopped at pointer 0 in traffic: STICKY 00001880, expected the underflow alone
   lane 1 stopped at pointer 0 before RELOCK: PHASE 00f3304e once the clock resumed, 00f3344e after a RELOCK with every clock running
   lane 2 stopped at pointer 0 before core reset: PHASE 00f26338 once the clock resumed, 00f2233d after a RELOCK with every clock running
   lane 0 stopped at pointer 15 before RELOCK: PHASE 00f2232d once the clock resumed, 00f2233d after a RELOCK with every clock running

The running lane took the old frame beat as the first of its new stream and
then a FRAME_ERROR, which STICKY kept. Before a lock the stale entry gave
lane 1 an arrival of 3 where the clean restart gives 7, and the wrapped
pointer gave lane 0 an arrival one cycle early.

The mend synchronizes the write side's reset (the output of its fclk reset
synchronizer) into core_clk through a two-stage synchronizer, sets a flag
in any hold cycle in which it shows the write side in reset, and lets the
hold end only once the count is done, the flag is set and the synchronized
pointer reads zero. The flag is a register and both synchronizers are two
stages deep, so the zero is sampled at least one cycle after the reset was
seen, which excludes a zero written before the write side's synchronizer
asserted. With a running clock the reset is seen at r + 6 and the hold
still ends at r + 17. With the mend the four cases pass at seeds 1 to 3 on
the base, mask, exclusion and grade copies, the grade's at 0.8 and 0.8889
ns, and so do test=fclk_stop, lanes, resets, lane_skew and exclude (96
runs).

The new crossing
----------------

The first layouts with the mend failed flat hold at SS on the new
synchronizer's first stage, which no constraint covered:

.. code-block:: text

   Startpoint: u_chan3/u_buffer.u_fclk_reset.stage2$_DFF_P_
   Endpoint: u_chan3/u_buffer.u_write_reset_sync.stage1$_DFF_P_
           -63.0   slack (VIOLATED)

The derivative's top read -90.5 ps on the same path. The stage is bounded
as the overflow flag's is, by one core period with no hold relation, in
constraints/pnrc_chan.sdc and flow/pnrc_top/partition_crossings.tcl, and the
partitions' configurations list it as a synchronizer (sign-off crossings:
one crossing, passes). The flat timing of the 1.125 GHz top then read
+35.1 ps of setup and +24.1 ps of hold at SS.

Tops kept, partitions laid out again
------------------------------------

The mend lies inside the partition. Laid out again with the new
partition's views, the derivative's top came to 53.8% outside the
partitions against 52% (make top-utilization), with 2,744.6 um2 of standard
cells against release 1.7's 2,349.1: repeaters on the memory access nets
373.6 um2 (245.0), on the SRAM buses 225.1 (172.0) and on configuration
124.3 (87.0), and hold cells 168.0 (125.3), from make area-table. The tops
were therefore kept. The grade's and the derivative's partitions of
releases 1.6 and 1.7 were rebuilt at commit e5f55f7 (final DEFs e61b02c7
and a1b4ebaa, as released) and their abstracts, models and lane tables are
committed in views/release_1.6_1250 and views/release_1.7_compact, which
those tops' layout stages read. All six tops rebuild with their releases'
final DEFs.

Routed against the 1.125 GHz tops' metal list, the grade's and the
derivative's new partitions met their own tops' metal 27 and 15 times
(checks/partition_clearance.py). Each grade now has its own list, written
from its top's GDS by flow/pnrc_chan/top_metal.py (1,098 and 310 shapes),
which its partition's router keeps clear of, and both partitions then pass.

Each new partition's lane table was compared with the one its frozen tops
were laid out with (make chan-lanes-check, 5 ps allowed on every slack and
spread, fclk no later at FF), and its edge strips were examined (make
chan-edges). All three partitions miss the lane check, by at most 1.4 ps
beyond its bound, and the grade's partition has wires in its edge strips,
as its release 1.6 layout had:

.. list-table:: Partition interface against the frozen tops (make chan-interface)
   :header-rows: 1

   * - Partition
     - Lane table
     - Edge strips
     - Pins, clearance, tops' metal list
   * - pnrc_chan
     - adc_data[30] rising register, hold at SS 255.0 ps against 249.5
       (+5.5); fclk 2.1 to 2.7 ps earlier at SS
     - pass
     - pass
   * - pnrc_chan-1250
     - adc_data[10] falling register at SS, setup 245.8 against 240.5 ps
       (+5.3) and hold 224.5 against 230.0 ps (-5.5)
     - 9 faults, wires and vias of one net on M5 in the north strip
       (release 1.6's partition: 6)
     - pass
   * - pnrc_chan-compact
     - latest fclk at FF 62.0 ps against 60.6
     - pass (release 1.7's partition: 2 faults)
     - pass

The lane check guards the frozen tops' lane balance, which the tops' own
lane check at the block's pins measures with the new partitions (make
top-lanes, below). The edge check guards the tops' wires into the pins,
which the merged DRC and LVS of each top judge at sign-off. The three lane
misses and the grade's edge faults stand in signoff/pending.

The histogram read window
-------------------------

The testbench's count check timed each result by its class register, two
cycles after res_valid at the partition's pin, required only results
classified before the MEM_OP handshake and allowed those classified up to
three cycles after the answer. eco/histogram_window_tb.patch times both
bounds at the pin: with the bench's accept cycle (the handshake begins in
cycle accept + 1) and answer cycle (bvalid first high in answer - 1), a read
must hold every result with pin cycle below accept + 1 and none above
answer - 1, and a read-and-clear takes and leaves results by the same two
bounds. A probe matched all 10,380 count events of a test=workload_clear
run to res_valid at event cycle - 2.

The design takes the access 3 cycles after the handshake when idle (290 of
576 reads) and 7 when it waits for an update (286), and answers 7 or 8
cycles after that, so it has 3 to 7 cycles of margin on the required side
and 8 on the allowed side. No earlier test put a result within those
bands, so test=workload_clear gains 16 reads and read-and-clears with the
handshake 0 to 7 cycles after a result on the row, which reach every offset
twice at seeds 1 to 8. make histogram-window runs the tightened check on
the 1.125 GHz grade's, the exclusion's and the 1.25 GHz grade's copies (33
runs, all pass).

A fault was planted to show the check failing where the locked one passes.
The one first tried, an engine that takes the software access in an
update's capture cycle, a cycle before its write, does not serve: a plain
read then returns the row as it stood in a cycle after the handshake, inside
the window, and a read-and-clear's zero meets the update's write, which the
locked check also catches (20 failures in test=workload_clear under either
check). Since the engine takes no access within 3 cycles of a result and
never earlier than 3 cycles after the handshake, no fault of a cycle or two
in the engine or the request path leaves the window. make
histogram-window-planted therefore delays the partitions' results by five
registers at the histogram engine, so that a read returns the row as it
stood before the handshake. The tightened bench fails at seeds 1 to 3 (5, 2
and 7 failures), the same bench with the locked bounds put back passes, and
so does the tightened bench without the plant:

.. code-block:: text

   BENCH FAIL cycle 38898: histogram 1 row 162 lane 5 read 22, expected 23 to 23

Bench runs
----------

Sign-off's design check allows twelve bench runs, and the grade's and the
derivative's benches already had twelve. A run of test=fclk_resume of its
own failed CI there (pnrc_top-1250, 13 runs, at commit 5325252), so
test=fclk_stop runs the four resume cases first, from the start state
(4.2 to 5.5 s per run). With the mend, test=fclk_stop passes at seeds 1 to
3 on the base, exclusion and grade copies, at 0.8 and 0.8889 ns for the
grade's, and fails 4 or 5 times without it. On the locked bench, sign-off's
mutants left one new survivor in the partition, 94 (control), the
condition that sets the reset-seen flag stuck at 1, which the resume cases
catch.

Clean run
---------

At commit ccd01f8 one make signoff from a clean checkout with an empty
build folder laid out all nine levels, ran sign-off in full with --record
on each (the three partitions side by side, then the six tops three at a
time) and the project's own checks, in 6,593 s beside a CI rehearsal; make
handoff then built 54 views under one manifest. The clean checkout had no
locked copy beside it, so sign-off's lock comparison was not applicable
there. All nine levels gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS pnrc_chan: 28 passed; not applicable: lock, macros, antenna, levels, faults, record
   SIGNOFF PASS pnrc_chan-compact: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pnrc_chan-1250: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pnrc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pnrc_top-1250: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS pnrc_top-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pnrc_top-mask: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS pnrc_top-spare: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS pnrc_top-exclude: 30 passed; not applicable: lock, antenna, rebuilt, record

signoff run --release then passed on all nine on the clean run's layouts,
with the lock compared: pnrc_chan 30, pnrc_top 30, pnrc_top-mask 31,
pnrc_top-spare 31, pnrc_top-exclude 32, pnrc_chan-1250 29, pnrc_top-1250
31, pnrc_chan-compact 28 and pnrc_top-compact 30 checks passed.

.. list-table:: Release 1.7 against release 1.8 (sign-off and make top-flat)
   :header-rows: 1

   * - Figure
     - Release 1.7 (6b7cf0a)
     - Release 1.8 (ccd01f8)
   * - pnrc_chan setup SS, hold FF
     - +36.6, +8.3 ps
     - +35.2, +10.0 ps
   * - pnrc_top-exclude setup SS, hold FF
     - +85.8, +4.9 ps
     - +85.5, +5.6 ps
   * - flat on the exclusion top, func SS setup and hold, FF hold
     - +35.7, +25.4, +10.1 ps
     - +35.1, +24.1, +10.0 ps
   * - core_clk skew, exclusion top, SS, TT and FF
     - 54.3, 48.2, 44.6 ps
     - 56.2, 47.4, 42.5 ps
   * - lane spread at the block's pins, exclusion top, SS, TT and FF
     - 37.0, 26.0, 23.5 ps
     - 37.5, 26.3, 23.8 ps
   * - pnrc_chan-1250 setup SS, hold FF
     - +29.1, +9.3 ps
     - +31.0, +10.1 ps
   * - pnrc_top-1250 setup SS, hold FF; flat func SS setup
     - +39.0, +10.3; +28.1 ps
     - +39.0, +10.3; +30.3 ps
   * - pnrc_chan-compact setup SS, hold FF
     - +21.9, +10.1 ps
     - +21.8, +10.0 ps
   * - pnrc_top-compact setup SS, hold FF; flat func SS setup, FF hold
     - +13.8, +9.6; +16.1, +9.1 ps
     - +22.1, +8.5; +23.0, +7.3 ps
   * - power, pnrc_chan and pnrc_top-exclude
     - 3.05, 61.41 mW
     - 3.04, 61.39 mW
   * - power, grade and derivative partitions and tops
     - 3.53, 69.55; 3.09, 61.97 mW
     - 3.57, 69.73; 3.00, 61.62 mW
   * - partition utilization, 1.125 GHz, grade, derivative
     - 55.9%, 55.5%, 57.9%
     - 55.6%, 56.3%, 57.4%
   * - partition cells synthesized, 1.125 GHz and grade
     - 11,754 and 12,518
     - 11,609 and 12,585
   * - latency, test=workload and test=lane_skew (derivative, RTL and both
       netlists)
     - 19 and 20 cycles
     - 19 and 20 cycles

The derivative partition's core_clk insertion in its SS model is 95.1 to
116.1 ps against the 111.6 to 132.5 ps of release 1.7's, which its top was
laid out with, and 57.7 to 73.5 against 67.7 to 80.4 ps at FF: 16.5 ps
earlier at SS and up to 10.0 ps at FF, beyond the 10 ps that the
specification allows a partition under a frozen top. The top's flat timing, which carries the partition's
own netlist and extraction, passes with skew 48.3 ps at SS and hold +7.3 ps
at FF (release 1.7: +9.1 ps). The 1.125 GHz partition moves by 2.6 ps at
SS and 1.9 ps at FF, the grade's by 5.1 ps at SS and 3.2 ps at FF.

Own checks failed only where signoff/pending lists them: chan-lanes-check
at all three partitions, chan-edges at the grade's partition, and the spare
spread at the spare top (204 registers over 20 um), the grade's top (151)
and the derivative's partition (48 cells within 1 um of the fclk tree). The
derivative top's spread, which make skipped after the partition's failing
one, passes when run alone (farthest register 17.45 um). The lane arming
check failed as it must at seeds 1 to 3 (4, 5 and 4 failures, every case
named), the histogram window checks passed (39 runs) with the plant caught
at seeds 1 to 3, the fault check and its plant behaved as in release 1.7,
and the starts equal the recorded SHA-256 sums (the partition's base
523ab6c2, both tops' release 1.3 layouts).

CI
--

A clean clone with an empty HOME ran .ci/run at commit 5325252 and failed
on the grade's bench, 13 runs where sign-off allows 12 (above). At commit
ccd01f8 it passed in 2,241 s on four cores beside the clean run, against
1,868 s for release 1.7 in the same conditions, with one more bench run in
every level's function check.

Open
----

- The lane tables of all three new partitions miss the bound against the
  tables their tops were laid out with, by 0.5, 0.5 and 1.4 ps, and the
  grade partition has 9 faults in its edge strips (signoff/pending). Each
  partition was laid out once, with the released settings.
- The derivative partition's core_clk insertion, 16 ps earlier at SS than
  the models its top was laid out with.
- The derivative partition's spare clearance (48 cells within 1 um of the
  fclk tree), carried from release 1.7.
- In the resume case through core reset, the clock resumes 60 cycles after
  the channel enable and PHASE is read after the start-up's calibration,
  not at the lane's first report, and the bench's stop points rely on the
  restart timing of the interface, which the ports cannot show.
- No mutant draw of sign-off's lies in the histogram read window; the
  planted delay line stands in for one.
- make late-sync counts 16 synchronizers with the mend's, and behaves as
  in release 1.7: the workload runs pass at both periods and every
  test=lane_skew run fails on the bench's arrival window. Its bench run
  with test=fclk_stop at seeds 1 to 3 passes with every change late and
  fails 3 or 4 times with changes late at random, on the resume cases'
  exact comparison of PHASE with a RELOCK on running clocks: arrivals
  differ by one count on lanes that were never stopped too (at seed 1,
  lane 1 stopped reads 4 against 5, lanes 2 and 3 read 4 and 3 against 3
  and 4). No arrival moved by the three counts of a stale entry. The
  comparison assumes ideal synchronizers, as the arrival window does.
