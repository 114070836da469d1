Release 1.9: the lane stop mend
===============================

Release 1.9 mends the elastic buffer's read side for an fclk that stops
after the lane has left its hold and before it runs, on every level. The
RTL change is eco/lane_stop_rtl.patch, applied after the arming mend of
release 1.8 with the testbench's eco/lane_stop_tb.patch among the patches
common to every level. The three partitions are laid out again, and no top
is.

The failing cases
-----------------

Release 1.8's read side noticed a stopped write side only once the lane ran,
where an empty buffer is an underflow. Armed, it waited without limit for
the synchronized write pointer to leave zero, and searching, it read
whatever entries came. An fclk that stops low after a falling edge leaves
that beat and the one before it in the capture registers, and the first
rising edge after the resume writes them into the buffer as the next entry.
After a RELOCK with every clock running, a stop after the entry that holds
the stream's first or second frame beat therefore handed that old entry to
the stream:

- before the lane's report, the old frame beat gave ARRIVAL. At the
  1.125 GHz bench, lane 2 stopped at the first frame beat in entry 0 gave
  ``PHASE 00f0411e once the clock ran, 00f0011b after a RELOCK with every
  clock running``, and lane 0 at entry 2 gave ``00f0012c``;
- after the report, the old frame beat was released at the release phase
  and the next real one came at the wrong count, so FRAME_ERROR set
  STICKY.FRAME_ERROR (``STICKY 00000800 once the lane is up, expected
  00000080`` for lane 3 at the second frame beat in entry 4).

The mend
--------

The read side keeps a copy of the synchronized write pointer and counts the
cycles since it last moved, in a four-bit count per lane. A running fclk
moves it within eight cycles of the arm and then every two or three. In
LANE_SEARCH four still cycles restart the lane as an underflow. In LANE_ARM
a first entry that comes after 14 or more cycles restarts the lane without a
STICKY bit, because it may hold the beats captured before a stop and because
a lane armed on power-up state before its clock first runs waits there too.
Either way the lane returns to the hold, where its write side is seen in
reset only once its clock runs, as release 1.8 made it.

The arm-state count acts on the late entry, not on a timeout. A timeout
back to the hold was tried first on paper: a clock that stops between the
two stages of the write side's reset synchronizer leaves the first stage
set and the second clear, the hold then sees that reset while the clock is
still stopped, arms on the old zero, and when the clock resumes the write
side is released for one cycle before its reset takes hold, so the pointer
runs 1, 0, 1 under an armed read side. Measured over about 4,400 arms with
running clocks (test=resets, lanes, exclude and relock at both periods), the
first pointer move came 5 to 8 cycles after the arm, against the bound of 14.

Tests
-----

eco/lane_stop_tb.patch adds to test=fclk_resume, which runs first in the run
of test=fclk_stop:

- four stops after a RELOCK timed so that the stream's first frame beat lies
  in entry 0 (lane 2, armed) or 2 (lane 0, searching) and its second in
  entry 4 (lane 3) or 7 (lane 1), each clock low for 90 to 156 edge times;
  STICKY exact (none while armed, UNDERFLOWk while searching) and PHASE
  against a RELOCK with every clock running;
- on each lane, three LANE_RESTARTs with two steps of the lane's clock by
  one core period, four cycles apart, at 19, 23 or 27 cycles after the
  restart; every lane comes up and STICKY stays clear.

make lane-stop-before builds the exclusion bench without the still count:
all four stop cases fail at seeds 1 to 3, 10 failures each, every failure
naming a case. The trim-step case passes there, as it should.

Sign-off's mutant run on the partition with the stop cases alone left two
survivors in the new logic. Mutant 105 (the LANE_SEARCH match inverted in
the underflow logic, so a searching lane underflowed on an empty head) needs
the head to run empty while the lane searches, which one clock step cannot
do because the search always holds a spare beat; two steps do, and the
trim-step case kills it. Mutant 20 (the LANE_SEARCH match replaced by
LANE_RESET in the deliver logic, so the beats that a search throws away
reach the filter) survived both cases, since the restarted lane carried no
pulse while it searched. A third case restarts each lane so that the search
drops six beats and puts a 1-photon pulse in the last of them. At TAPS = 8
the detector needs four delivered beats before the edge, which the mutant
gives only when the frame beat waits two cycles for the release phase, so a
lane that would wait longer is first delayed by whole core periods. With
the mutant planted in channel 0's buffer alone, test=fclk_stop fails at
seeds 1 to 3 with one line each (``lane 0 pulsed before its first frame
beat after LANE_RESTART: 1 counts of the pulse``), and the design passes on
every chain.

Partitions under the frozen tops
--------------------------------

Laid out again with the new RTL and release 1.8's flows, the partitions
missed these bounds of a partition under a frozen top:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.125 GHz
     - 1.25 GHz grade
     - derivative
   * - chan-edges (foreign wires in the edge strips)
     - 4 faults
     - 18 faults
     - 2 faults
   * - chan-lanes-check (5 ps, fclk no later at FF)
     - passed on the first layout, 9 faults once the strips changed
     - 4 faults (adc_data[10])
     - 23 faults, fclk at FF 62.9 against 60.6 ps
   * - chan-insertion-check (core_clk within 10 ps)
     - +2.4 ps
     - -10.4 ps
     - -9.4 ps

Edge strips. The strip blockages opened three spacings beside each pin and
the whole strip deep, so the router ran other nets on the tracks beside a
pin and on a pin's own track behind it (fclk on adc_data[14]'s track, an
internal net on cfg_row_data[12]'s, res_* nets beside their pins). Narrow
blockages now close those tracks within each opening. A first form, wide
blockages given the least width as their effective width, passed chan-edges
but failed sign-off's routing check, which measures a blockage as wide
metal (4 M4 and 1 M5 spacing faults at the derivative); the narrow ones pass
both at all three partitions.

Lanes and insertion. A trim step on the routed layout (flow/pnrc_chan/trim.tcl)
resizes the buffers between the fclk pin and the capture registers one at a
time where the squared change of the capture slacks against the lane table
falls, and gives a bit still more than 3 ps off another delay cell of its
slot. At the 1.125 GHz partition it took both fclk branch buffers to BUFx16f
and the lane check passes (worst change 3.9 ps). The delay cells step by
about 15 ps, too coarse for single bits, and the grade's adc_data[10], whose
release 1.6 data path is 3.5 ps longer than its neighbours', stays 5 to 7 ps
off. Resizing the fclk root instead moved every register by 4 to 15 ps, and
holding each change to no later fclk at FF kept the 1.125 GHz partition from
passing. The derivative's tree builder had made two western leaves of 17 and
21 registers; leaves of at most 20 um (-sink_clustering_max_diameter) bring
every slack within 5 ps but one by 0.1 ps, and fclk at FF stays 1.9 ps
late, but they also change the core_clk tree, and the partition then used
59.0% of its core against the 58% target (make chan-check-final); built on
the fclk tree alone, after a core_clk tree of its own, the core_clk tree
reached 296 ps. The derivative keeps the builder's clusters (36 faults, fclk
63.8 ps at FF, 58.4% of the core). At the grade the 20 um leaves deepened
the tree, and sink clusters of 12 at the derivative did too.

The grade's core_clk root takes a BUFx16f on the routed layout (-8.4 ps); buffers ahead of the root added 21 to 24 ps, and
slower roots moved the models' entries at the largest input slew by 13 and
27 ps. A hold buffer that the repair stage put on core_rst_n to switch_q at
the grade then missed setup at SS by 0.17 ps; hold repair there now keeps
the setup margin.

Clean run
---------

At commit 4a91acd one make signoff from a clean checkout with an empty
HOME rebuilt all nine levels to GDS and ran the partitions' sign-off. The
grade's and the derivative's passed (28 and 27 checks); pnrc_chan failed
only its rebuilt check, on the committed TT model::

  views/pnrc_chan_tt.lib: 1 entries differ from build/pnrc_chan/views/pnrc_chan_tt.lib: (its groups)

The model had been copied from a working build in which only the SS and FF
models and the abstract had been built again after the last layout change.
With the clean run's model committed (d9fca4a) the same folder ran the
remaining steps. The release 1.1 top's first sign-off ran beside pnrc_chan's
and found no partition report (``macro.report: there is no file
build/signoff-chan-full/report.json``) for power, IR, levels and goals, and
the spare and exclusion tops' runs were killed when four top runs and the
own checks ran at once; each passed when run again.

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Setup SS
     - Hold
     - Power
   * - pnrc_chan, -1250, -compact
     - 29, 28, 27
     - +39.1, +18.0, +39.2 ps
     - +9.4, +8.8, +8.3 ps
     - 3.08, 3.57, 3.12 mW
   * - pnrc_top, -mask, -spare, -exclude
     - 29, 30, 30, 31
     - +72.7, +87.3, +87.3, +87.3 ps
     - +10.5 ps
     - 61.54 to 61.56 mW
   * - pnrc_top-1250, -compact
     - 30, 29
     - +39.0, +22.1 ps
     - +7.5, +2.3 ps
     - 69.74, 62.09 mW

Release 1.8 gave 35.2, 31.0 and 21.8 ps of setup at the three partitions;
the grade's fell to 18.0 ps, on core_rst_n into the still count, a port
budget path. The derivative top's hold fell from +8.5 to +2.3 ps. Own
checks failed on the grade's and the derivative's lane tables, on the three
partitions' spare lists, which were still release 1.8's (renewed from this
run afterwards), and on the carried spare spread rows. signoff run
--release was not run. CI at 4a91acd passed in 2,044 s on four cores.

Open
----

- chan-lanes-check at the grade's partition (adc_data[10] 5.1 to 7.1 ps,
  fclk at FF 62.2 against 61.6 ps) and the derivative's (35 slacks 5.1 to
  6.6 ps off, fclk at FF 63.8 against 60.6 ps), in signoff/pending with their
  attempts.
- The derivative partition uses 58.4% of its core against the 58% target;
  make chan-check-final, which allows half a point, passes. The tops' own lane checks and flat timing pass with these
  partitions.
