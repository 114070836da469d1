Surviving mutants
=================

The last full sign-off runs left three mutants alive in the partition (commit
872f9ae, runs/pnrc_chan_signoff.rst) and four in the top (commit cb3e115,
runs/pnrc_top_signoff.rst), whose draw also mutates the partition's RTL. Two
of them change what a lane delivers and are now caught by test=lanes. The
other five change nothing that the ports or registers can show.

Caught
------

Partition 26 (all), rtl/chan/pnrc_elastic_buffer.sv:45, read_pointer_fclk[1]
stuck at 1. Whenever bit 1 of the read pointer is clear, the write side sees
it two entries further on, so it finds the buffer full two entries late and
writes over entries that have not been read. The interface did not say when
overflow is raised, and the old overflow test checked only the sticky bit.
The interface now gives the edge at which the write side counts eight
entries unread, the last beat delivered and the first frame of the restarted
stream (section Elastic buffer). test=lanes runs each lane fast, a beat every
0.75 core cycles, into overflow on each of the eight entries in turn. One
pulse has its edge on the second sample of the last delivered group, so its
window needs a group that must never arrive, or on the group before it, so
it must be counted. The mutant fails 11 of the 36 trials. On every lane
they include a trial with the overflow on entry 1 or 5, where bit 1 is
clear, in which the pulse that must be lost is counted::

  BENCH FAIL cycle 64790: lane 0 counts 2 of its pulses at groups 64657, 64693 and 64701, expected 1
  BENCH FAIL cycle 65662: lane 0 counts 2 of its pulses at groups 65557, 65597 and 65605, expected 1

Partition 94 (control), rtl/chan/pnrc_elastic_buffer.sv:208, the start
value of reset_count after a restart changed from 0 to 8. A restarted lane
then holds its write side in reset for 8 cycles instead of 16 (a core reset
still gives 16), and its new stream begins a frame early. The interface now
gives the hold with its derivation and the first frame. Each trial above
puts a pulse in the frame before that first frame, which must not be
counted, and one in the first frame, which must. The mutant counts the
early pulse in each of the 20 trials that run before the bench stops at 20
failures::

  BENCH FAIL cycle 61558: lane 0 counts 2 of its pulses at groups 61405, 61445 and 61453, expected 1
  BENCH FAIL cycle 61766: lane 0 counts 3 of its pulses at groups 61622, 61661 and 61669, expected 2

Top 25 (all), rtl/top/pnrc_handshake.sv:37, core_reset_n stuck at 1 in the
reset of the handshake's core side. It survived the check once commit
54a729e had gated the core request with both resets. A core reset then
still clears the ctl side's request_toggle but keeps taken_toggle and
complete_toggle, so after an odd number of core-domain accesses the core side
takes the last request again when the reset is released, and the ctl side
sees that access as not done until the repeat ends. The earlier core reset
trials cut reads and ctl-domain writes, whose repetition cannot be seen. A
read-and-clear repeated after a core reset can be seen, because core reset
keeps the SRAM contents (interface, section Resets). test=resets now reads
and clears a histogram row after an odd or an even number of core-domain
accesses, lets the row count twelve more pulses, and applies a 40-cycle core
reset alone at either ctl phase. The first access after the release reads
and clears the row again and must find every count since the answer. In a
Verilator run of test=resets (seed 1) on a copy of the RTL with the mutation,
both odd-count trials fail::

  BENCH FAIL cycle 60694: histogram 2 row 44 lane 5 read 0, expected 12 to 12
  BENCH FAIL cycle 87018: histogram 0 row 44 lane 5 read 0, expected 12 to 12

Not observable
--------------

Partition 11 (all), rtl/common/pnrc_clock_gate.sv:8, the clock of the gate
of coefficient buffer 0, row 0, inverted. The tap row of buffer 0 then loads
at the falling edge in the middle of its write cycle instead of the rising
edge at its end, from the same registered row data. The coefficient
register reads that row only at rising edges and only while buffer 0 is
active, and a load writes only the inactive buffer. Loads are refused while
a switch is pending and switches while a load runs, so no rising edge falls
between the two load times with buffer 0 selected, and every register holds
the same value at every rising edge. The row differs only with test_mode
high, when every gate is open, which is not a functional mode. In silicon
the early load would be a half-cycle path for the timing checks, but the
mutant exists only in RTL.

Top 93 (control), rtl/top/pnrc_template_loader.sv:98, cfg_row_write
dropped from load_busy. For a load requested in cycle L, LOAD_BUSY then
clears in cycle L + 6, while the last row is still on the configuration bus,
instead of L + 7. load_busy is read only by requests: the LOAD, SWITCH and
template-write refusals, STATUS and the template port. A request reaches the
core domain through the handshake when the slave decodes a transaction, so
in an even cycle. After the LOAD itself, the slave waits two ctl cycles for
its completion, answers in the third, and accepts, latches and decodes the
next transaction in three more, so the next request arrives in cycle L + 12
at the earliest, with bready held high and the next write offered at once.
A ctl reset can hand the core domain the last request once more, one cycle
after the reset reaches the handshake, which is an odd cycle. Neither kind
meets cycle L + 6.

Top 109 (control), rtl/top/pnrc_template_loader.sv:101, load_busy dropped
from the template port's accept. A software template access would then be
taken during a load and read a row of the load instead of its own. A
template access starts only with a MEM_OP transaction, which arrives at
L + 12 at the earliest, after the load's last read in cycle L + 4. No access
can be waiting when the LOAD arrives either, because MEM_OP is answered only
after its access is done. A request repeated after a ctl reset is the LOAD
again, which is refused while the load runs and starts no access.

Top 96 (control), rtl/chan/pnrc_coefficients.sv:45, the row address dropped
from the gate enable of buffer 0, row 3, in u_chan0. That control row then
also takes the data of rows 0 to 2 of every load into buffer 0. A load
writes all four rows in order in four consecutive cycles, so the row ends
with its own data, and in between buffer 0 is inactive and unread, as for
mutant 11. A load cannot be cut short: a core reset reaches the core domain
16 cycles after the slave stops accepting (``pnrc_pkg::CORE_RESET_DELAY``),
while a load finishes 7 cycles after its request, and neither a ctl reset nor
a lane restart reaches the loader.

Top 104 (control), rtl/chan/pnrc_edge_detector.sv:95, the reset value of
the lockout counter remaining changed from 0 to 8 in u_chan2. After a core
reset the counter falls by four a cycle and is zero two cycles after the
reset ends. The detector finds edges only in valid filter groups. Core reset
leaves the channel disabled, and the first valid group follows its enable,
the lane's 16-cycle hold, its arming and its release, long after the counter
has reached zero. The detector's outputs are the same in every cycle.

Runs
----

Both levels were checked at commit b59a72a with
``taskset -c 8-9 signoff run signoff/pnrc_chan.toml -j 2 --only
lock,design,bench,coverage,mutants --out build/mut-chan`` and the same for
signoff/pnrc_top.toml into build/mut-top. Both gave SIGNOFF PARTIAL with
every check that they ran passed.

.. list-table:: Mutants and coverage
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - mutants caught (all, 30)
     - 93.3%
     - 96.7%
     - 100%
     - 100%
   * - mutants caught (control, 20)
     - 95%
     - 100%
     - 80%
     - 80%
   * - lines covered
     - 100%
     - 100%
     - 99.8%
     - 99.8%
   * - branches covered
     - 98.6%
     - 98.6%
     - 99.0%
     - 99.0%

The survivors left are 11 in the partition and 93, 96, 104 and 109 in the
top, for the reasons above. The eight bench runs take 25.4 s together in the
partition's check and 22.1 s in the top's, of which test=lanes takes 3.3 to
3.5 s. test=lanes also passes in the four-state simulator (seed 1). Gate-level runs,
equivalence and the layout checks were not run, and the edge counts of the
interface were checked only for lanes whose edges keep at least 2 ps from a
core edge.

Mutant 25 was checked at commit f6c735a with ``taskset -c 13-14 signoff run
signoff/pnrc_top.toml -j 2 --only lock,design,bench,coverage,mutants --out
build/fn-top``, which gave SIGNOFF PARTIAL with every check that it ran passed
in 884 s. The mutant check caught 30 of 30 mutants in the all draw, 25 among
them by test=resets, and 16 of 20 in the control draw, leaving 93, 96, 104 and
109. Lines stay 99.8% covered and branches 99.0%, and the eight bench runs
take 20.7 s together.

Release 1.1
-----------

Both levels' full sign-off at commit 4852cef ran the mutant check on
the gated RTL, with the testbench locked as it was in release 1.0. The top
caught 30 of 30 in the all draw and 16 of 20 in the control draw, leaving 93,
96, 104 and 109 as above. The partition caught 28 of 30 and 20 of 20; its
release 1.0 survivor (partition 11 above) is no longer drawn. Because
the draw follows each expression's text, the lines that the gates changed
drew new mutants there.

Mutants on the new gates were caught (numbers of the release 1.1 draw,
which differ from the ones above). Partition 11 holds the enable of
buffer entry 0's gate at 1, so entry 0 is written on every fclk cycle: the
gate is the entry's only write control, and test=workload fails. Partition
19 inverts the window gate's enable and is caught by test=workload. No
mutant that holds an SRAM gate's enable at 1 was drawn.

Two partition mutants survive and change function, so they stand as listed
misses:

- Partition 7 (all), rtl/chan/pnrc_fit.sv:68, u_fit.amplitude_low[38]
  stuck at 0: the sign bit of the amplitude partial product of window
  sample 2 by the low digit of its weight. It differs only when sample 2 is
  negative and the low digit of amplitude weight 2 is not zero.
- Partition 21 (all), rtl/chan/pnrc_window_select.sv:70,
  u_window.window[39] stuck at 0: the sign bit of window sample 4, the edge
  sample itself. It differs only when the edge sample is negative.

By reading the testbench, its negative samples come in the full-scale fit
cases, whose sums saturate with or without the sign bit, and in random
streams whose pulses are rarely fitted with those weights. This was not
simulated. A case with a negative sample at those positions and an
unsaturated fit would catch both, but the testbench is locked for this
release, so none was added.

Release 1.2
-----------

The base testbench gained a negative pulse in test=bins with negative
samples at window positions 2 and 4 and an unsaturated fit (amplitude -410,
slope -770), with its edge at each position of the sample group. With the
two release 1.1 survivors made by hand in copies of the RTL, test=bins fails
with 16 mismatches for partition 7 (u_fit.amplitude_low[38] stuck at 0) and
12 for partition 21 (u_window.window[39] stuck at 0), passes with the
release 1.1 testbench on the same copies, and passes on the unchanged RTL.
The partition's draw now catches 30 of 30 and 20 of 20.

The draw on the patched RTL of release 1.2 (pnrc_top-mask) first left one
survivor outside control, 8 (all), rtl/chan/pnrc_coefficients.sv:87,
u_chan2.u_coefficients.lockout[0] stuck at 0. Every lockout in the
testbench was even. test=bins now sends pulse pairs 26 and 27 samples apart
under a lockout of 27 on every channel. With bit 0 of channel 2's lockout
tied low, it fails with four herald mismatches and one histogram count on
channel 2, and it passes with the earlier testbench on the same copy. The
patched draw then caught 30 of 30, and 16 of 20 in control, leaving 93, 96,
104 and 109 as in release 1.1.

No mutant of the patched draw lies in the mask logic. The mask runs were
seen to fail on hand-made faults instead: the mask taking effect one cycle
late (test=mask), a refused CTRL write changing the mask, and RELOCK clearing
it (test=mask_resets), and both runs fail on the unpatched RTL. A draw with
another seed was not run.

Two review draws on the patched RTL (``signoff run signoff/pnrc_top_mask.toml
--only mutants --seed 2`` and ``--seed 3``, at commit 5280e72) met the bars
(seed 2: 29 of 30 and 16 of 20; seed 3: 28 of 30 and 17 of 20). Neither drew
a mutant in the mask logic. Their survivors, none in the mask logic:

- seed 2, 3 (all): rtl/chan/pnrc_fit.sv:41, bit 1 of the saturated slope
  value stuck at 0; 92, 95, 106 (control): histogram, memory access and
  template loader read flags; 110 (control): the elastic buffer's frame
  error on an underflow.
- seed 3, 10 (all): rtl/top/pnrc_handshake.sv:37, ctl reset no longer
  clearing complete_toggle; 13 (all): rtl/top/pnrc_top.sv:517, bit 3 of
  lane_up's reset value; 96, 98, 109 (control): the memory access row flag,
  the buffer's restart count and the ctl registers' memory address load.

The testbench then gained cases for five of them, each seen to fail on a
hand-made copy of the RTL with the mutation and to pass without it:
test=bins gives SET_WIDE a slope offset of -32, so that a zero slope bins one
above the negative full scale (3); test=registers writes a template row with
all four STAGE words set and reads them back (95, 96), and writes MEM_ADDR
and LOAD_SEL with a partial strobe, which must be refused and change nothing
(109); test=lanes puts a frame bit off the release phase on each lane in
turn, which must set that lane's FRAME_ERROR alone (110). Draws with seeds 2
and 3 on that testbench left 92 and 106, and 10, 13 and 98.

By reading the RTL, these five change nothing that the specification
defines at the ports or in a register read. 10: a control reset already
clears request_toggle and the slave, so the stale complete_toggle can only
start a read with no side effect, which ends before the reset does (the
existing control-reset cases pass on a copy with the mutation). 13: the
wrong lane_up value exists only in core reset, when the slave accepts
nothing, and is reloaded before a read can reach it. 92: in core reset no
result arrives, so reading is 0 again before release. 98: the lane reset
after a core reset is one frame shorter, still longer than its synchronizer
needs, and the frame counter's phase is unchanged. 106: an always-enabled
template SRAM only adds idle reads; writes and captured data are unchanged.
Only 10 was simulated.

Release 1.3
-----------

The partition's RTL changed for power (the paired filter and four new clock
gates), and the testbench is locked, so no case was added. The draws of the
clean run at commit e1e4bfa:

- pnrc_chan: 29 of 30 caught, one more proved equivalent, and 20 of 20 in
  control. Survivor 1 (all), rtl/chan/pnrc_chan.sv:319, res_amplitude[15]
  inverted. It changes the partition's res_amplitude[15] output. The top
  leaves res_amplitude and res_slope of every partition unconnected, so
  nothing at the block's ports or in a register read changes, and the
  top-level testbench cannot see it. It stays a listed miss at the
  partition's ports.
- pnrc_top and pnrc_top-mask: 30 of 30 and 16 of 20, leaving 93, 96, 104 and
  109 as in release 1.1 (section Not observable). 96 and 104 mutate the
  partition's RTL in lines that release 1.3 did not change.

No mutant of these draws fell in the new gates' enables, so hand-made
faults were run instead, each in a copy of the RTL with ``signoff run
signoff/pnrc_chan.toml --only bench`` (commit e1e4bfa):

- the coefficient gate, the weight gate, the row data gate or the feature
  gate held closed: each fails 7 of the 12 runs (test=workload first fails
  on DELAY0.SEEN, or on a herald word that differs from the model's);
- the coefficient gate without its row-write term: all 12 runs pass. The
  term covers a row write into the buffer that a switch selects in the same
  cycle, which the top refuses (a write while a switch is pending), so it
  cannot be seen at the block's ports. It is kept because without it the
  partition alone would not load what it loaded before; the case stays a
  listed miss at the partition's ports.

Release 1.5
-----------

The exclusion's patched copy (pnrc_top-exclude) was drawn twice, each with
``signoff run signoff/pnrc_top_exclude.toml --only
lock,design,bench,coverage,mutants`` on the final bench (commit a260888):

- the default draw: 30 of 30 and 16 of 20 in control, leaving 93, 96, 104
  and 109 as in release 1.1 (section Not observable);
- a review draw with ``--seed 4``: 27 of 30, three more proved equivalent
  and one set aside, and 19 of 20 in control. The survivors are 14 (bit 2
  of channel 3's in-range slope held high: no test slope lies near a bin or
  threshold edge), 16 (template address bit 7 held high: it aliases
  consistently for the sets the bench uses), 29 (bit 6 of channel 3's
  amplitude weight 5 held low: no unsaturated weight uses that bit) and 102
  (local register accesses also start a core request, which nothing
  observes). 14, 16 and 29 change results the specification defines for
  slopes, templates and weights that the bench does not exercise; 102
  changes nothing at the block's ports.

No mutant of either draw fell in the exclusion (the sticky set term, the
lane faults, the counted frame error, herald_exclude, hit or chosen), so
no survivor there needed a better test. Six hand-made faults cover that
logic as [[fault]] entries of pnrc_top-exclude, planted in the patched copy
by the sign-off command, and each turns a passing bench into a failing one:
UNDERFLOW left out, the status register's term left out, the phase gating
left out, channels 1 and 2 swapping their OVERFLOW bits, CORE_RESET_SEEN
excluding channel 2, and the exclusion ignoring the STICKY clear while
STICKY reads back as cleared. test=exclude catches the first, second,
third, fourth and sixth, and test=switch catches CORE_RESET_SEEN first
(test=exclude catches it too).

Release 1.6
-----------

The 1.25 GHz grade's copy (the exclusion's sources with the grade's bench
patch) was drawn with the default seed by ``signoff run
signoff/pnrc_top_1250.toml --only lock,design,bench,coverage,mutants`` and
the same for signoff/pnrc_chan_1250.toml, every run at +period_ns=0.8
(commit f9347ca's patch):

- pnrc_top-1250: 30 of 30 and 16 of 20 in control, leaving 93, 96, 104 and
  109 as in release 1.1 (section Not observable);
- pnrc_chan-1250: 29 of 30 and 20 of 20 in control, the survivor being
  res_amplitude[15] inverted, as in release 1.3.

Coverage is 99.76% of lines and 99.02% of branches at the top and 100% and
98.55% in the partition. A hand-made fault outside any draw passes: lane 3's
overflow reported one cycle late in the top's status register passes
test=exclude at seeds 1 to 3 and test=lanes at seed 1, because the locked
test checks lane 3's overflow only with the herald before the first
excluded one. It is a weakness of the locked test and stays listed.

Release 1.7's compact derivative runs the same draws on its own sources,
the exclusion's copy with the 1.25 GHz grade's testbench patch, at
+period_ns=0.8889, in the clean sign-off at commit 6b7cf0a:

- pnrc_top-compact: 30 of 30 and 16 of 20 in control, the same four
  survivors as released;
- pnrc_chan-compact: 29 of 30 and 20 of 20 in control, the survivor being
  res_amplitude[15] inverted.

Coverage is 99.76% of lines and 99.02% of branches at the top and 100% and
98.55% in the partition.


Release 1.8
-----------

The lane arming mend adds a reset-seen flag to the elastic buffer, and the
draw of every partition level takes one control mutant there: 94 (control),
rtl/chan/pnrc_elastic_buffer.sv:250, the condition that sets the flag
(state == LANE_RESET && !fclk_rst_core_n) stuck at 1. With the flag always
set the read side arms on a stale or wrapped zero as before the mend, so
the mutant survived the locked bench (sign-off of pnrc_chan on the working
tree before the testbench patches) and is caught by test=fclk_resume's
cases, which run first in the run of test=fclk_stop. In the clean run at
commit ccd01f8:

- pnrc_chan, pnrc_chan-1250 and pnrc_chan-compact: 29 of 30 and 20 of 20 in
  control, the survivor being res_amplitude[15] inverted, as in release 1.3;
- pnrc_top, pnrc_top-mask, pnrc_top-spare, pnrc_top-exclude, pnrc_top-1250
  and pnrc_top-compact: 30 of 30 and 16 of 20 in control, the same four
  survivors as released.

Coverage is 99.76% of lines and 99.03% of branches at the tops and 100% and
98.59% in each partition.
