Emmerich-PNRC specification
===========================

Emmerich-PNRC classifies the pulses of four photon-number-resolving detectors
and tells the switch driver, once per pump time bin, which of four heralded
sources produced a single photon. The controller chip of the photonic system
carries 16 copies of the block, one for each group of four sources. Each
detector is sampled at 4.5 GS/s by an ADC whose samples arrive over a
source-synchronous lane. The block is built in the ASAP7 kit for a 1.125 GHz
core clock, as a top level that contains four placements of one hardened
channel partition and nine SRAMs.

Ports, registers, the herald word and the exact signal-processing rules are
given in the Emmerich-PNRC interface.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Requirements' estimate
     - Contents
   * - pnrc_chan
     - u_chan0 to u_chan3
     - 12,700 each (12,676 synthesized at TAPS = 8)
     - 26,000 each
     - lane capture, elastic buffer, matched filter, edge detector, window
       select, least-squares fit, binning, channel registers
   * - pnrc_top
     - one
     - 7,400 in the top itself (7,417 synthesized at TAPS = 8)
     - 12,000
     - AXI4-Lite slave, register file, template store and loader, four
       classifiers, four histogram engines, time-bin tracker, herald
       decision

The partition is hardened once and placed four times in R0. It is
instantiated without parameter overrides. Its only sizing parameter, the
filter length ``pnrc_pkg::TAPS``, is therefore set in the package (planned 6,
allowed 4 to 8). TAPS changes the matched filter alone. Throughput and latency do not
depend on it, and every width below is given for TAPS = 8.

The first synthesis of the partition at SS gave far fewer cells than
planned at every filter length, so TAPS is set to 8, the setting nearest
26,000 cells. No logic is added to reach the planned size. The counts come
from the partition's synthesis at SS (LVT and RVT, no scan yet), run with
TAPS set in a copy of the package at commit 0f47388. The slack is the
synthesis estimate with ideal clocks, before any repair.

.. list-table:: Partition size against TAPS
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area (um2)
     - Estimated worst slack (ps)
   * - 4
     - 10,299
     - 2,423
     - 1,601.8
     - -58.7
   * - 5
     - 10,999
     - 2,498
     - 1,702.1
     - -42.4
   * - 6
     - 11,510
     - 2,572
     - 1,773.3
     - -57.4
   * - 7
     - 12,044
     - 2,646
     - 1,864.4
     - -63.8
   * - 8
     - 12,676
     - 2,720
     - 1,944.4
     - -67.1

At TAPS = 8 the placed partition meets setup at SS with 7.2 ps to spare
(placement run at commit 5cd27f4).

Channel pipeline
----------------

Each fclk edge brings one beat of four 8-bit samples and a frame bit. A
562.5 MHz DDR lane thus delivers one beat per core cycle, or 4.5 GS/s. The beats
are captured in two rows of registers at the partition's south edge, one row
on the rising edge and one on the falling edge, and 128 is subtracted from
each sample to make it signed. Two beats form one 66-bit entry of an
eight-entry elastic buffer with Gray-coded pointers. The core side reads one
beat per cycle, which matches the write rate because fclk runs at half the
core frequency.

On every restart and under core reset, the read side holds the lane reset
for 16 cycles. The write side takes that reset only through its reset
synchronizer on fclk, whose output passes a two-stage synchronizer back into
core_clk. The lane is armed only when the count is done, the write side has
been seen in reset during the hold, and the synchronized write pointer then
reads zero, so a zero left by a resuming write side before its reset took
hold (a pointer at 15 wraps to 0) is not taken. The lane starts searching
once the synchronized pointer advances. Because an fclk that stops keeps its
last two beats in the capture registers, the read side also counts the
cycles since the synchronized write pointer last moved. An armed lane whose
first entry comes only after 14 cycles restarts without a STICKY bit, and a
searching lane whose pointer stays still for four cycles restarts as an
underflow. A lane whose fclk stops and stays stopped, in any state, therefore
reports down and waits in the hold, never seen in reset, until its clock runs. Its write side
is then reset and the lane arms on the zero that the reset wrote, so no beat
captured before the stop enters the stream and the lane reports the arrival
that a restart with a running clock gives (Emmerich-PNRC interface, section
Lane start and release phase, table Stopped fclk). Once armed, the lane releases its
frame beats on a common phase of a 3-bit frame counter that the top shares
with all partitions, so the latency from the pins is the same on all lanes
and after each restart. Overflow, underflow and a misplaced or missing frame
beat restart the lane. After a restart the edge detector stays disarmed until
TAPS + 8 samples of the new stream have entered the filter.

The matched filter forms a TAPS-tap sum with signed 6-bit coefficients for
each of the four samples of a cycle (17 bits at TAPS = 8). Its first stage
registers the sum of each pair of neighbouring taps' products, and its second
the whole sum, which the edge detector compares as it stands. An edge is the
first sample whose filter output rises through the 17-bit threshold.
Crossings that follow within the lockout (24 to 32 samples, default 28) are
ignored. The lockout is shorter than the 32-sample dead time because large
pulses cross earlier than small ones. Eight samples around the edge, four
before it and four from it on, are taken from a sample history and fitted by
least squares with signed 8-bit weights. The 19-bit slope and amplitude sums
are shifted and saturated to 16 bits, then binned by offset, shift and clamp
into a 6-bit amplitude bin and a 5-bit slope bin. Every result leaves the
partition from registers next to its pins.

Configuration epochs
--------------------

Coefficient sets and boundary banks are double-buffered and switch together
under a one-bit epoch. A switch is scheduled for a bin boundary and sent to
each partition ahead of time by the channel's offset less the partition's
depth, so that it applies from the first sample group whose result can fall
in that bin. An offset too short for that lead leaves the first results in
the bin's window on the old epoch (the Emmerich-PNRC interface, section
Configuration switch). Each pulse carries the epoch of its edge group through
each stage and out on res_epoch, and the classifier selects the boundary bank
from it. A pulse is therefore processed with one complete configuration even
when every stage holds a pulse. Software writes only the inactive bank and the
inactive coefficient buffer, and the top refuses such writes while a switch
is pending or old-epoch results are still in flight (the Emmerich-PNRC
interface, section Configuration switch).

Top units
---------

The classifier of channel k reads boundary row {epoch, amplitude bin}, which
holds four ascending 16-bit slope thresholds, and gives the photon number as
the count of thresholds at or below the fitted slope (0 to 4, with 4 meaning
four or more). The histogram engine of channel k adds one to a saturating
16-bit count in its histogram SRAM by reading the row, incrementing one lane
and writing the row back. A read-and-clear from software takes two adjacent
slots under the same interlock, and no count is lost while software retrains.
The template loader copies one four-row coefficient set from the template
store into the inactive coefficient buffer of one channel over that
channel's configuration bus.

Time bins and the herald
------------------------

pump_marker opens a time bin. For each channel an offset from the marker
opens an acceptance window of one or two cycles, and a result that arrives in
that window belongs to the bin. When the last window of a bin has closed, the
decision picks the lowest-numbered channel with one photon and drives the
herald word for one cycle. The window rules, the offset calibration and the
herald format are given in the Emmerich-PNRC interface, sections Time bins
and Herald word.

Memories
--------

All nine SRAMs are single-port kit macros clocked by core_clk, placed in the
top, each behind a wrapper module. The wrapper clocks its macro through a
clock gate enabled by the macro's chip enable, so the macro's clock pin
toggles only in cycles with an access.

.. list-table:: SRAMs
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - u_bnd0 to u_bnd3
     - fakeram7_128x64
     - 16.72 x 21.6
     - row[6] is the bank and row[5:0] the amplitude bin, four 16-bit
       thresholds a row
   * - u_hist0 to u_hist3
     - fakeram_256x128
     - 16.72 x 84.0
     - eight 16-bit counts a row, 64 amplitude by 32 slope bins
   * - u_tpl
     - fakeram_256x64
     - 16.72 x 42.0
     - 64 coefficient sets of four rows

Functional accesses have fixed slots. Each result needs one boundary read and
one histogram read and write, and results of one channel are at least six
cycles apart, which leaves the other slots to software. Because the macros
have no write mask, software writes whole rows through the staging registers. A
software access to a histogram row with an update in flight is served after
that update's write.

The kit's view of the 128x64 macro is an empty stub, and its views of the
other two OR new data into the row. The project therefore writes a
simulation model of each macro with replace-on-write and read data valid for
one cycle, used for RTL and netlist runs alike. Read data is captured only in
the cycle after the read.

Latency budget
--------------

The latency runs from the fclk edge at which the last sample of the fit
window is at the ADC pins to the herald at the north pins. The specification's
bound is 22 core cycles (19.6 ns), inside the fixed 20 ns photon delay line.
The worst case is an edge at sample 0, whose window ends in the edge's own
beat, so the whole filter depth counts.

.. list-table:: Latency budget
   :header-rows: 1

   * - Stage
     - Core cycles
   * - DDR capture, pairing and buffer write (fclk)
     - 2
   * - write-pointer synchronizer and read
     - 3
   * - release at the frame phase, synchronizer uncertainty included
     - 2
   * - matched filter and edge
     - 3
   * - window select
     - 1
   * - least-squares fit
     - 2
   * - binning and partition output register
     - 1
   * - transport to the boundary SRAM's address pins
     - 1
   * - SRAM read, compare and class register
     - 1
   * - decision and herald register
     - 1
   * - acceptance window and channel offset spread
     - 2 at most
   * - total
     - 19, with 3 cycles of margin to the bound

The partition's part (filter to output register) is ``pnrc_pkg::RESULT_DEPTH``
of 7 cycles. A stage that grows after the first placement is paid for from
the margin.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and pin
     - Drives
   * - core_clk
     - 1.125 GHz
     - chip PLL, middle of the north edge
     - every partition and the top
   * - ctl_clk
     - 562.5 MHz
     - chip clock controller, west edge
     - AXI4-Lite slave and the ctl-domain registers
   * - fclk0 to fclk3
     - 562.5 MHz, both edges
     - ADC lane k, south edge
     - capture rows and buffer write side of partition k

ctl_clk is synchronous to core_clk with aligned rising edges, and the two are
timed as related clocks. Requests between them cross through a toggle
handshake that is timed in full and has no synchronizers. The four fclk are
asynchronous to core_clk and to each other. They reach the core domain only
through the elastic buffer's Gray pointers and the lane's status and reset
synchronizers.

Resets
------

core_rst_n resets the core domain of the top and the partitions and, through
a separate synchronizer in each partition, the fclk logic of every lane.
ctl_rst_n resets the AXI slave and the ctl-domain registers. Either reset
resets the handshake as a unit. Each reset passes a two-stage synchronizer in
every domain that it resets and is asserted and released synchronously
there. The reset-to-register paths are therefore timed, and each register can
have a scan twin.

The AXI slave sees core_rst_n first and stops accepting. The core domain
follows ``pnrc_pkg::CORE_RESET_DELAY`` (16) core cycles later, so an access
already accepted completes with its true response. Core reset leaves the
channels disabled, heralds off and the configuration marked not valid, and a
channel can be enabled again only after a completed switch. ctl_rst_n alone
leaves the channels classifying and the heralds flowing. What each reset
clears and keeps, the minimum reset lengths and the rules for accesses near a
reset are given in the Emmerich-PNRC interface, section Resets.

After every core reset and every RELOCK the top derives the release phase
from the lanes' reported frame arrivals, as the latest arrival plus two
cycles. One cycle covers the synchronizer's uncertainty and one is margin.
Because frames are eight beats apart, the length of the frame counter, the
phase is defined whatever point of the frame interval the counter restarted at. An
early lane holds its frame beat at the head of the buffer for the lane skew
plus two cycles, about four beats, on top of a normal fill of about four
beats. The 16 beats of the buffer hold that with margin (estimated, to be
confirmed by the release phase run). The rules are given in the Emmerich-PNRC
interface, section Lane start and release phase.

Modes
-----

The block has two modes. In func, the clocks run at the frequencies above.
In scan shift, scan_en and test_mode are high and each clock pin is driven
at 200 MHz by the chip's test controller. Constraints are written for each
mode.

Floorplan
---------

The outline is a strip of about 4:1 between the ADC receive strip to the
south and the switch driver to the north. Partitions stand in a row along the
south edge, each above its lane. The tall SRAMs decide the arrangement,
because an 84 um histogram SRAM cannot stand above a partition in a strip
about 100 um high.

Sizes
~~~~~

The plan sized a partition for 26,000 synthesized cells and the top for
12,000. The RTL needs fewer: 12,676 cells in a partition and 7,417 in the
top at TAPS = 8, with no logic added to reach a size. The outline is
therefore derived from the measured areas of the first full pass, and was
frozen with the RTL (see RTL freeze below). The clock gates of release 1.1
take the partition to 11,981 cells, because a gated buffer entry needs no
load multiplexer, and the frozen outline stays. A partition is sized at 58%
utilization of its expected placed area, which adds scan registers and the
growth from the clock tree and repair to the synthesized cells. The top's own
cells and the nine SRAMs are sized at 52% of the core area outside the
partitions. Rows are 0.27 um high and sites 0.054 um wide.

.. list-table:: Partition size (measured)
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - synthesized cells
     - 12,676 cells
     - 1,944.4 um2
   * - scan registers
     - 2,720 flops swapped for their scan twins
     - + 198.3 um2
   * - clock tree and repair
     - x 1.045, measured from the first routed partition
     - 2,239.1 um2 expected
   * - core at 58%
     - 51.408 um (952 sites) x 75.33 um (279 rows)
     - 3,872.6 um2
   * - outline
     - core with a 1.08 um margin on each side
     - 53.568 x 77.490 um
   * - routed cell area
     - signed-off partition (commit 872f9ae)
     - 2,227.5 um2, 58.1% of the core
   * - routed cell area, release 1.3
     - 2,448 registers after the power changes (commit e1e4bfa)
     - 2,105.7 um2, 55.0% of the core

.. list-table:: Top and die size (measured)
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - top cells and scan twins
     - synthesized netlist
     - 1,174.2 um2
   * - top cells placed
     - x 2.65, the growth of the first routed top (clock trunk, repeaters,
       repair and taps)
     - 3,111.6 um2
   * - SRAMs
     - 4 x 16.72 x 84.0 + 4 x 16.72 x 21.6 + 16.72 x 42.0 um
     - 7,764.8 um2
   * - area outside the partitions at 52%
     - (3,111.6 + 7,764.8) / 0.52
     - 20,916 um2
   * - core area needed
     - 4 x 53.568 x 77.49 + 20,916
     - 37,520 um2
   * - die height H at 4:1, core margin 1.08 um
     - (4H - 2.16)(H - 2.16) = 37,520, rounded up to whole rows (356)
     - 98.28 um
   * - die width
     - 4 x 98.28 um
     - 393.12 um
   * - core
     - 390.96 x 96.12 um
     - 37,579 um2
   * - routed top, outside the partitions
     - cells, taps and SRAMs in 20,975 um2 (commit cb3e115)
     - 49.2%

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that the README names, with the outline
above. The first full pass reached routing and sign-off at both levels with
it. Later RTL changes need a reason from a report, a review or a failing
test, and are listed with that reason in the commit that makes them.

.. list-table:: RTL changes after freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 54a729e
     - the handshake takes a core-domain request only while neither reset
       is asserted
     - test=resets: a ctl reset after an odd number of accesses repeated the
       last core-domain request (a read-and-clear lost counts, a switch
       toggled the epoch twice)
   * - c0bd801
     - each SRAM wrapper clocks its macro through a clock gate enabled by the
       chip enable
     - power of the commit e125432 layout (func, TT, workload), line
       ``u_hist0.u_macro fakeram_256x128 internal 3.026 mW of 3.157 mW``: the
       clock pin's 1.345 pJ on every edge, enabled or not, 28.40 mW for the
       nine SRAMs
   * - c0bd801
     - the partition's buffer entries, window register, fit partial products
       and fit results each load behind a clock gate, the entries as one
       register per entry
     - same power report, registers by unit: ``u_fit 0.792 mW``,
       ``u_buffer 0.483 mW``, ``u_window 0.290 mW`` of the partition's
       2.952 mW of registers, clocked on every edge though they load once per
       pulse or once per write
   * - 638becb
     - HERALD_MASK in CTRL bits 11:8 and in the decision, made as an ECO:
       eco/rtl.patch on a copy of rtl/, which stays at release 1.1
     - the switch controller must take one source out of the multiplexing
       choice while its switch path is recalibrated or has failed, and keep
       that channel's pulses classified, counted and shown in the class
       codes, which clearing CHAN_EN does not
   * - a857f44
     - the matched filter registers each pair of neighbouring taps' summed
       products and then the whole tap sum, in place of every product and
       two half sums, and the edge detector takes the sum as it stands
     - power of the release 1.2 partition over the sustained window (func,
       TT): ``u_filter.products 448 registers 0.804 mW`` and
       ``u_filter.filter_partial 136 registers 0.257 mW`` of 4.183 mW, and
       0.329 mW of the clock tree on the filter's sinks; the pair's sum shares
       its multipliers' final adder, so the products stage keeps its slack
   * - a857f44
     - the coefficient and weight operands load only when their epoch
       selection moves or in the cycle after a row write, the row address
       and data only with a row write, and the partition's amplitude and
       slope result registers only in the cycle after the fit ran
     - same report: ``u_coefficients.slope_weights``, ``amplitude_weights``
       and ``coefficients`` 176 registers 0.259 mW, ``row_data_q`` 64
       registers 0.091 mW, ``res_amplitude`` and ``res_slope`` 32 registers
       0.046 mW, all clocked on every edge though their values change only at
       a switch, a template load or a result

   * - 3e68b71
     - each channel's lane fault (STICKY.OVERFLOW, UNDERFLOW and
       FRAME_ERROR, and the status register's frame error) joins its mask at
       the decision, and a frame error counts only while the release phase is
       locked, made as an ECO: eco/exclude_rtl.patch after the mask's patches
     - results already in the fit, binning and classifier pipeline when a
       lane slips or runs off its rate can be classed n = 1 and steer the
       switch; RELOCK set STICKY.FRAME_ERROR on running lanes (erratum below)
   * - 8831c57
     - the elastic buffer's read side synchronizes the write side's reset
       into core_clk and leaves its hold only once that reset has been seen
       and the synchronized write pointer then reads zero, made as
       eco/lane_arm_rtl.patch, applied to every level
     - test=fclk_resume: an fclk stopped after the write that leaves the
       write pointer at 0 with a frame entry captured set
       STICKY.FRAME_ERROR on a running lane when the clock ran again, and
       before a lock the stopped lane's ARRIVAL came from the stale entry,
       three cycles late, or from a pointer wrapped from 15, one cycle early
   * - afa2d92
     - the read side counts the cycles since the synchronized write pointer
       last moved; a first entry after 14 cycles in LANE_ARM restarts the
       lane without a STICKY bit, and four still cycles in LANE_SEARCH
       restart it as an underflow, made as eco/lane_stop_rtl.patch, applied
       to every level after the arming mend
     - test=fclk_resume: an fclk stopped after the falling edge that
       completes the entry of the first or second frame beat after a RELOCK
       handed that entry to the stream when the clock ran again, which gave
       a wrong ARRIVAL and RELEASE_PHASE before the lane's report and
       FRAME_ERROR after it

Release 1.7's compact derivative adds no RTL change. Its area table shows
logic and registers within 2% of release 1.5's at both levels, so no logic
that the function does not need was found (section Compact derivative
(release 1.7)).

The ECO of release 1.2 is built on the routed release 1.1 top, whose RTL,
model and flow scripts stay as they are, so that make rebuilds it. Its own
section below describes the change.

Arrangement
~~~~~~~~~~~

Each partition stands 10 rows (2.7 um) above the south edge of the core.
Those rows hold the lane's port stage: under each lane pin one port buffer,
and for every data and frame pin six LVT buffers behind it, the same cells
for every bit. The chain delays the data against fclk by about 55 ps at FF,
which covers the partition's hold at its lane pins in scan mode, where the
data may change with the clock edge, and costs about 126 ps of the setup
margin at SS. Above the partitions, 15.9 um of rows hold the core_clk trunk,
the partitions' clock feeds and the repeaters of the result buses.

Right of each partition stands its histogram SRAM, upright (R0), with its
pins facing west into a strip of rows that holds the histogram engine and the
hold buffers for the SRAM's 50 ps hold requirement. The four boundary SRAMs
are stacked in one column at the centre of the strip, between the second and
third partitions. The classifiers, the time-bin tracker and the decision
stand beside them, below the core_clk, pump_marker and herald pins. The
template store, the register file and the AXI slave are placed at the west
end, next to the AXI pins. The SRAMs stand on the south edge of the core.

.. list-table:: Blocks from west to east (die coordinates of the lower left corner, um)
   :header-rows: 1

   * - Block
     - x
     - y
   * - u_tpl
     - 8.640
     - 1.104
   * - u_chan0
     - 26.352
     - 3.792
   * - u_hist0
     - 90.288
     - 1.104
   * - u_chan1
     - 108.000
     - 3.792
   * - u_hist1
     - 171.936
     - 1.104
   * - u_bnd0 to u_bnd3
     - 211.248
     - 1.104, 23.184, 45.264, 67.344
   * - u_chan2
     - 228.960
     - 3.792
   * - u_hist2
     - 292.896
     - 1.104
   * - u_chan3
     - 310.608
     - 3.792
   * - u_hist3
     - 374.112
     - 1.104

Each SRAM has a halo of 1.0 um at its sides and 2.0 um to the north. The
widest gap without rows is about 2.5 um, inside the specification's 10 um
limit for plain channels. The top routes over the partitions on M6 and M7.

Inside a partition, the two capture rows and the elastic buffer lie along the
south edge, below the lane's pins. Each data or frame pin has its own slot
that holds its rising capture register over its falling one, since one row of
66 registers would be wider than the partition. A placement keep-out of
2.16 um (8 rows) separates the capture rows from the filter and fit array
that fills the middle. The output and configuration registers lie along the
north and east edges, next to the partition's pins.

Clock trees
-----------

core_clk is built from the middle of the north edge as a balanced trunk along
the strip. The trunk taps the clock pin of each partition and feeds clusters
for the top's registers. Each SRAM's clock gate hangs on the register tree.
ctl_clk is built locally at the west end and balanced to core_clk at the
handshake registers. Each fclk tree is local to its partition and runs from
the south pin to the capture rows and the buffer's write side. The data paths
from the lane pins are matched to it.

The trunk halves the strip three times from a root at its middle, so that
eight taps stand at the middles of its eighths behind the same buffers and
length of wire. The top's registers hang on the tap of their eighth, each
clock gate one level up after it has been moved to the median of its
registers, and each partition on its quarter through a feed of its own. Every
branch is then lengthened to the latest one. A partition counts as its pin
plus 110 ps, the middle of its registers' 95 to 126 ps behind the pin, so
that the partitions' registers are clocked with the top's. Each partition's
scan chains enter and leave on the south edge beside its lane, so no chain
crosses the strip.

Each SRAM's clock gate stands beside the SRAM's clock pin, off the tree
builder's nets, and takes a feed of its own from the tap of its eighth. The
feed is lengthened until the SRAM's own clock pin, behind the gate, is
clocked with the registers within 40 um of it. The gate's enable is therefore
checked a gate delay earlier than the SRAM's inputs.

Inside a partition the tree builder gives each clock gate a subtree and
balances it to the free registers of its clock. The clock stage then
compares the mean arrival at each gate's registers with that of the free
registers of the same clock. A gate whose registers are more than half a
step (5 ps) late is moved up the tree one buffer at a time, and one that is
early is lengthened by buffers ahead of its clock pin. Gated fit results
then keep their setup into the free ``res_`` registers, and the free history
its hold into the gated window register.

ctl_clk is balanced in two steps. The registers behind each of its clock
gates and those of each leaf buffer are branches, all lengthened to the
latest, so that the AXI port registers are clocked together. The root is then
delayed until the handshake registers are clocked with core_clk's.

.. list-table:: Clock budgets
   :header-rows: 1

   * - Quantity
     - Planned
     - Measured at SS (commit 4852cef, flat timing)
     - Specification's limit
   * - core_clk insertion inside a partition
     - about 250 ps
     - 126.9 ps on average at the partition's registers, in its sign-off
       (129.9 ps in release 1.0)
     - (part of the 595 ps below)
   * - core_clk insertion, pin to any register or SRAM
     - about 550 ps
     - 295.1 to 346.2 ps
     - 595 ps at each corner
   * - core_clk skew across the top and all partitions
     - balanced at the partition pins and top clusters
     - 51.1 ps (44.5 ps at TT, 40.8 ps at FF)
     - 100 ps at each corner
   * - fclk insertion
     - about 250 ps
     - 115.8 to 150.3 ps from the block's pins to the capture registers (make
       top-lanes)
     - 350 ps per lane
   * - lane capture spread (data pin-to-register delay less fclk
       insertion, within one lane)
     - matched data paths, one slot per pin
     - 51.3 ps at the block's pins (30.4 ps at FF)
     - 60 ps at each corner

The lane data is valid for 300 ps on either side of each fclk edge. With the
capture spread centred on zero, a lane keeps 300 - 30 - 27 = 243 ps for the
register's setup time and 300 - 30 - 8 = 262 ps for its hold time, after the
setup and hold uncertainties. The trunk keeps about 45 ps of the insertion
limit in reserve for the repair of the routed design.

Power and threshold voltage
---------------------------

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - partition
     - M1 and M2
     - standard-cell rails
   * - partition
     - M4 and M5
     - straps, with the supply pins on M5
   * - top
     - M5 to M7
     - straps over the top's rows and the SRAMs
   * - top
     - M8 and M9
     - mesh over the whole die, 1.6 um straps of each rail every 5.4 um, fed
       from the bump positions and joined down to the partitions' pins

The SRAMs bring their supplies as M4 stripes under an M1 to M4 obstruction.
Each SRAM therefore gets M5 straps of the top's grid across its stripes,
joined through M6 and M7 to the mesh. The bump positions over the block are
denser over the SRAM columns, because the SRAMs are the densest loads.

Static IR drop is limited to 3% of the supply on each rail. Because the drops
of the two levels add, the budget is shared out as 1% inside a partition and
2% from the bumps to the partition pins and SRAM pins. At the nominal 0.7 V
this is 7 mV and 14 mV.

.. list-table:: SRAM power for IR analysis
   :header-rows: 1

   * - Macro
     - Count
     - Each
     - Total
   * - fakeram7_128x64
     - 4
     - 3 mW
     - 12 mW
   * - fakeram_256x64
     - 1
     - 3 mW
     - 3 mW
   * - fakeram_256x128
     - 4
     - 6 mW
     - 24 mW
   * - all SRAMs
     - 9
     -
     - 39 mW

The power of the standard cells is taken from the activity of the sustained
workload run.

Registers and clock buffers use LVT cells. Other logic starts in LVT, and
timing repair can move cells on critical paths to SLVT up to the
specification's limit of 25% of all cells.

Scan and clock gating
---------------------

Mux-D scan registers are swapped in after the floorplan and stitched by
location after the first global placement. A chain holds one clock domain
and runs band by band from the register nearest its scan input. It ends on
the register nearest its scan output among those that reset clears, so that
every scan output is known after reset, and never on the first stage of a
synchronizer. Each partition has one
core_clk chain and one fclk chain, and the top has one core_clk chain and one
ctl_clk chain, ten chains in all (numbered in the Emmerich-PNRC interface,
section Top-level ports). The kit's scan register has only an inverted
output, so every chain inverts.

Clock gates use the kit's integrated gate behind a wrapper, with test_mode on
its test enable, so every gate is open in scan shift. Registers that load
less often than every cycle on the workload are gated by their load
condition.

.. list-table:: Clock gates
   :header-rows: 1

   * - Registers or macro
     - Enable
     - Gates
   * - each SRAM (in its wrapper)
     - the SRAM's chip enable
     - 9
   * - elastic buffer entries (fclk)
     - the write enable decoded with the entry's write pointer
     - 8 per partition
   * - window register
     - an edge with a complete window (the next window_valid)
     - 1 per partition
   * - fit partial products
     - window_valid
     - 1 per partition
   * - fit slope and amplitude
     - the valid bit of the products
     - 1 per partition
   * - coefficient buffers, classifier slope, histogram row and read data,
       configuration and staging registers
     - their load conditions
     - 8 per partition, 23 in the top
   * - filter coefficient operands; slope and amplitude weight operands
       (release 1.3)
     - a change of the operands' epoch selection, or a row write in the
       cycle before
     - 2 per partition
   * - row address and data at the configuration pins (release 1.3)
     - cfg_row_write
     - 1 per partition
   * - res_amplitude and res_slope (release 1.3)
     - the fit's result clock in the cycle before, whether or not a reset
       cleared the valid bit since
     - 1 per partition

The sample history of the window unit (delayed and delayed_valid) feeds the
matched filter and loads every cycle, and the capture rows capture every
fclk edge, so neither is gated. The other ``res_`` output registers load every
cycle, so their data outputs hold meaningful values only in the cycle of
res_valid.

An operand register loads what it loaded before whenever its gate stays
closed: a closed gate means that the selection is the one of the cycle
before and that no row changed, so the selected row holds the same value.
A row write is taken as a change whichever buffer it writes, because a write
can reach the buffer that a switch selects in the same cycle.

Herald mask ECO (release 1.2)
-----------------------------

HERALD_MASK (CTRL bits 11:8) takes a channel out of the multiplexing choice
while its detector stays under watch. It is added as an ECO on the routed
release 1.1 top, because that top's timing, clock trees and power grid are
signed off and the change is four registers and a few gates. The partitions
are not touched. The Emmerich-PNRC interface gives the function and the cycle in which
a write takes effect.

The RTL change is eco/rtl.patch. make applies it, with the model and
testbench patches, to a copy of rtl/, model/ and tb/ in
build/pnrc_top_mask/src, runs the testbench on the copy, and synthesizes the
copy with the base synthesis script as the reference for equivalence. The
ECO stage (flow/pnrc_top/mask_eco.tcl) starts from the release 1.1 top's
final layout, after its repair stage and fill, and writes to
build/pnrc_top_mask, so that the release 1.1 layout stays beside it.

The stage finds every object by query from registers that keep their RTL
names:

- the load condition of CTRL and its complement, at the hold gate in front
  of channel_enable[0], and the synchronized core reset, the input that the
  four channel enables share;
- the true copy of each write data bit request_data[8 + k] nearest the CTRL
  registers;
- for each channel, the OR whose output is clear exactly when the closing
  class code is 2 (n = 1); it feeds only hit and chosen;
- the core request, the write flag and the CTRL index decode, at the CTRL
  load gate, for the read-back;
- chain 8, traced from scan_out[8] back to scan_in[8].

It adds 21 cells. Each channel gets a scan register for its mask bit, the
hold gate that loads it under the CTRL condition and clears it in core reset,
an inverter that drives the mask across the strip, an OR that makes a masked
channel read as not n = 1 for hit and chosen, and an AO21 that merges the
mask into bit 8 + k of the response register. One AND3 selects a CTRL read.
The registers stand beside the CTRL registers and are clocked from the same
ungated leaf buffer as CHAN_EN and HERALD_EN. A gated leaf would lose a write
in an idle cycle, and an SRAM gate's feed would clock them early. They join
chain 8 at its link nearest the CTRL registers, which lengthens chain 8 by
four registers and keeps its polarity. Each new cell is legalized into a free
site beside what it connects to, with every start cell locked, and only the
touched nets are routed again.

The same stage moves lane 0's frame port stage back together. In release
1.1 the repair buffers of the histogram engine filled the lane rows between
the partition's east edge and the histogram SRAM, so legalization spread the
seven buffers of adc0_frame over 13 um, up to 20 um west of the frame pin.
They go to one column of the lowest seven lane rows at the free sites
nearest the pin, which lie 1.8 um east of it in the histogram engine's
region. The legalizer keeps other cells out of that region, so the column is
placed by the stage itself.

The ECO has its own sign-off configuration, signoff/pnrc_top_mask.toml
(name pnrc_top-mask). It includes the locked limits of the top unchanged,
names the patched design, the resynthesized netlist and the ECO's layout,
and holds pins, pin order, outline, placement and the M8 and M9 mesh to the
release 1.1 final layout in its [frozen] table, with the seven frame
buffers as its only exceptions. Its own goals are at most 64 cells added,
16 removed and 16 moved.

Partition power (release 1.3)
-----------------------------

Release 1.3 implements the partition again for its power goal over the
full-rate window, with the RTL changes listed under RTL freeze. The tops are
not laid out again. Their layout stages and the ECO read release 1.2's
partition abstract and timing models from views/release_1.2, so that make
rebuilds both tops' layouts unchanged, and the tops' sign-off names that
abstract as the partition's LEF. Everything that is judged or handed off
reads the routed partition's own views, netlist and extraction (the
Emmerich-PNRC integration notes, section Hand-off views).

The new partition keeps release 1.2's interface: the same ports, pin shapes,
pin places, pin order and outline, and the same port budgets. Its core_clk
insertion at the clock pin may move by at most 10 ps at SS and FF, because
the top's core_clk tree was balanced to it. The lane's port buffers, capture
rows and fclk tree are placed by the same rules as before, and each capture
register's setup and hold slack and each lane's spread at the partition's
pins stay within 5 ps of release 1.2's lane table, with fclk no later at FF.

The frozen tops have metal over each partition: their wires into the pins on
an edge's pin layer within 1 um of that edge, their mesh vias on the supply
pins and, in a few places, supply wires of their own, such as an M5 strap
that ends 1.9 um inside the partition. The partition's route stage keeps
its own wires out of all of it. It blocks the pin layer's edge strips
outside each pin's track, the 0.2 um columns beside each supply pin, and
every shape that either top has drawn over a partition, listed from both
tops' GDS in flow/pnrc_chan/top_metal.tsv.

Spare cells (release 1.4)
-------------------------

Release 1.4 adds clusters of spare cells to the signed-off layout of each
level, so that a later change to the logic can be made in metal alone. The
RTL, the function and every limit stay as they are. The partition's spares
go on its release 1.3 layout and the top's on the herald mask ECO's layout,
which gives the level pnrc_top-spare, the released top. pnrc_top and
pnrc_top-mask keep their own sign-off.

Each level's spare stage reads its start layout from DEF. It picks free
sites itself, with no legalizer over the start cells: a site must lie in a
row, off every cell but fill, off the keep-outs, inside one placement region
or outside all of them, and clear of the held M2 both under the cell's own
M2 and above each pin that its tie net reaches. A cluster that serves a unit
in a region joins that region's group. Fill under the new cells is taken
out and the gaps are filled again. Every start net is then held as special
wiring, so that the router routes the tie nets alone and cannot move a
neighbouring net or a clock wire. A spare whose pin the router cannot reach
cleanly moves to its next free site and the route runs again. The tie nets'
wiring is spliced into the start DEF, which is read back as the final
layout. No start cell is moved, resized or removed, and every start net
keeps its wiring exactly (make spare-wiring).

A cluster holds two each of INV, NAND2 and NOR2, one each of AOI22, OAI22
and XOR2, one BUFx4, two HB1 hold buffers, two SDFHx1_ASAP7_75t_L and two
tie-low cells. Its contents and names are given in the Emmerich-PNRC
integration notes, section Spare cells.

.. list-table:: Spare placement rules
   :header-rows: 1

   * - Level
     - Clusters
     - Reach
     - Kept out of
   * - pnrc_chan
     - 18, on a grid of three columns and six rows, and more where a
       core_clk register is over 13 um from a cluster
     - every core_clk register within 15 um of a cluster
     - the lane band (12 rows from the core's south edge: capture rows,
       keep-out, lane delay row and one more), and 1 um around every wire of
       the fclk tree and the lane nets
   * - pnrc_top
     - one among the registers of each unit (in the control region for the
       AXI slave and register file), and more where a register is over
       18 um from a cluster
     - every register within 20 um of a cluster, each unit with a cluster
       in the bounding box of its registers
     - the lane nets' wires

Spares are 1.5% to 3% of each level's standard cells, taps and fill aside,
and the utilization limits (58% and 52%) hold with them. The top's registers
in the lane rows under the partitions cannot be reached by any cluster, as
the record of release 1.4 shows, and stay a listed miss.

Lane-fault exclusion ECO (release 1.5)
--------------------------------------

A lane fault of channel k (STICKY.OVERFLOW[k], UNDERFLOW[k] or
FRAME_ERROR[k]) takes the channel out of the multiplexing choice as its
HERALD_MASK bit does, until software has cleared the three bits. The
Emmerich-PNRC interface, section Registers, gives the function and its
cycles. The change is made in metal alone on the spare top, so that a chip
already in fabrication can take it as a metal revision: spare cells are
rewired, and no cell is added, removed, moved or resized. The partition is
not touched.

The RTL change is eco/exclude_rtl.patch. make applies it after the herald
mask's patches, with the model and testbench patches, to a copy in
build/pnrc_top_exclude/src, and synthesizes the copy with the base script as
the reference for equivalence. In u_core_registers the status register's
frame error is counted only while the release phase is locked, both in the
sticky set term and in the exclusion, and each channel's exclusion is its
mask bit or its three sticky lane bits or its counted frame error. The
decision reads the exclusion where it read the mask. CTRL still reads back
the mask register alone, and software sees the exclusion in STICKY.

The ECO stage (flow/pnrc_top/exclude_eco.tcl) reads the spare top's final
DEF and the committed spare list, and finds by name each channel's sticky,
status and mask registers, the phase lock register and the mask decision
gate (mask_decision_k, an OR whose B input is the mask). From the status
register's QN it follows the buffers to the first pins behind which there
is logic alone and no scan input. These are the sticky logic's frame error
inputs, which the counted frame error takes over, and the scan chain through
the status register is left as it is. Any net of a register's buffer tree
carries the register's value and may feed a spare. Hold buffers are not
followed, so that no new path starts behind a hold fix of a scan input.

.. list-table:: Spares used by the exclusion, for each channel
   :header-rows: 1

   * - Gate
     - Spare
     - Inputs
     - Output
   * - frame gate
     - NOR2
     - the status register's QN tree, the inverted phase lock
     - the counted frame error
   * - frame inverter
     - INV
     - the counted frame error
     - the sticky logic's frame error pins
   * - sticky bits
     - NAND2
     - OVERFLOW and UNDERFLOW QN
     - either bit set
   * - frame sticky and mask
     - NAND2
     - FRAME_ERROR QN and the mask register's QN
     - either bit set
   * - no fault
     - NOR2
     - both NAND2 outputs
     - no sticky bit and no mask
   * - exclusion
     - OAI22, A2 on its tie net
     - no fault, the status register's QN tree, the inverted phase lock
     - herald_exclude_k, to the decision gate's B input

Two BUFx4 spares carry the inverted phase lock, one beside the decision
gates to the four OAI22 and one beside the lock register to the four frame
gates. A first layout that took the lock straight from its buffer tree for
the frame gates loaded the tree that feeds the partitions' cfg_phase_valid,
and the lock's path into u_chan0 lost 34 ps of setup at SS (51.4 ps against
85.8 ps).

Each group of gates (the frame gate and inverter, the exclusion's four
gates, each phase buffer) is aimed at the cluster with the least summed
distance to the nets and pins that it joins, with the pins driven by an x1
gate counted twice. Each gate then takes the nearest free spare of its cell
whose output and used inputs have an open M2 landing in the held wiring,
checked as the spare stage checks input pins, with every tie net left out
of the held wiring because a used cluster's tie nets are routed again. Only
the ECO's nets are routed: the new nets, the nets that gain or lose a pin
and the tie nets that lose loads. Every other net is held as special wiring,
as in the spare stage. A spare that the router cannot reach cleanly, or
that stands nearest a violation, is listed as replaced and the stage runs
again without it. The routed nets are spliced into the start DEF by the
ECO's net list (flow/pnrc_top/exclude_nets.tsv, written by the stage and
committed), which is read back as the final layout.

The ECO has its own sign-off configuration, signoff/pnrc_top_exclude.toml
(name pnrc_top-exclude), which becomes the released top. It includes the
locked limits of the top unchanged and holds the base layers, clock tree,
pins, pin order, outline and the M8 and M9 mesh to the spare top's final
layout, with no exception. Its goals are no cell added, removed, moved or
resized, and at most as many rerouted nets as the ECO's list names.

Erratum of releases 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RELOCK clears the release phase in the cycle in which it restarts the
lanes. The partition registers cfg_phase, cfg_phase_valid and cfg_restart
together, and in that cycle a lane that is still running checks its head
beat against phase 0 before the restart and the unlock take effect. Its
frame check in the run state is not qualified by the phase being valid, so
it raises frame_error whenever the head's frame flag differs from
frame_count == 0, and STICKY.FRAME_ERROR is set although RELOCK has no lane
bit. The testbench's RELOCK sweep on release 1.4's sources (make
relock-erratum) reads STICKY as 0x0F00, FRAME_ERROR on all four lanes: with
release phase 6 the bits are set when the frame counter reads 0 or 6 at the
partitions in the cycle the lanes restart, and not at 2 or 4, and with
release phase 5 at 5 and not at 1, 3 or 7. The cause is in the partition,
which this release does not change. The top now
counts a frame error only while the phase is locked, and the 16-cycle hold
after RELOCK keeps the phase unlocked past the spurious pulse.

Slips against the exclusion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lost or gained beat shifts the samples that follow it by one, and the
lane raises a frame error only when the misplaced frame beat reaches the
head. Results whose fit window holds a slipped sample can already be in the
fit, binning and classifier pipeline by then. Let f be the cycle in which
the read side raises the frame error (the cycle r of the Emmerich-PNRC
interface, section Registers, STICKY), and i the slip's position in the
frame, counted from the frame beat. The earliest herald word that can carry
such a result is the one whose bin has the channel's window last, with the
result in its class register in the window's last cycle.

.. list-table:: Earliest herald word with a slipped result
   :header-rows: 1

   * - Slip
     - Head beat in cycle f
     - Earliest herald word
   * - lost beat, i = 0 or 7
     - beat 8j or 8j + 7
     - none, no slipped sample is delivered
   * - lost beat, i = 1 to 6
     - beat 8j + 7
     - f + i + 3 (f + 4 to f + 9)
   * - gained beat, i = 0
     - beat 8j
     - none, no slipped sample is delivered
   * - gained beat, i = 1 to 7
     - beat 8j + 8
     - f + i + 2 (f + 3 to f + 9)

STICKY alone excludes the channel from the herald word of cycle f + 4, which
a gained beat at position 1 beats by one cycle. With the status register's
term the first excluded herald word is that of cycle f + 3, so no slipped
result can be chosen, and a gained beat at position 1 is excluded with no
cycle to spare. The testbench asserts it for a lost and a gained beat at
each position, with edges at samples 0 to 3 of the groups around it.

Speed grades (release 1.6)
--------------------------

The block is built in two speed grades from the same sources by the same
stage scripts. The 1.125 GHz grade is the released design described above.
The 1.25 GHz grade serves a 5.0 GS/s ADC, whose lanes carry four samples a
beat on both edges of a 625 MHz fclk. It has the function of release 1.5,
the same outline and the same top-level pins in the same places, and the same
energy per cycle, so it drops into the same slot of the controller.

.. list-table:: Clocks by grade
   :header-rows: 1

   * - Clock
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - core_clk
     - 1.125 GHz (888.9 ps)
     - 1.25 GHz (800.0 ps)
   * - ctl_clk
     - 562.5 MHz (1777.8 ps)
     - 625 MHz (1600.0 ps)
   * - fclk0 to fclk3, both edges
     - 562.5 MHz (1777.8 ps)
     - 625 MHz (1600.0 ps)
   * - every clock pin in scan shift
     - 200 MHz (5.0 ns)
     - 200 MHz (5.0 ns)

Everything that differs between the grades is set in one settings file per
grade, flow/grades/1125.tcl and flow/grades/1250.tcl. The constraints, the
synthesis and every stage script read the file that GRADE names (make
GRADE=1250), and no stage script is copied for the grade.

.. list-table:: Settings by grade
   :header-rows: 1

   * - Setting
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - core_clk, ctl_clk and fclk periods
     - 888.9, 1777.8 and 1777.8 ps
     - 800.0, 1600.0 and 1600.0 ps
   * - lane input delay against each fclk edge, max and min
     - 588.9 and 300 ps
     - 500.0 and 300 ps
   * - the partition's core_clk port budget
     - 600 ps
     - 540 ps
   * - source patches
     - none, the released tops apply theirs as ECOs
     - the herald mask's and the exclusion's RTL, model and testbench
       patches, in that order
   * - threshold-voltage libraries
     - LVT and RVT
     - LVT and RVT
   * - partition rows
     - 279
     - 289
   * - top rows
     - sized by the floorplan (356)
     - 356, the released core
   * - partition views that the top is laid out with
     - release 1.2's (views/release_1.2)
     - release 1.6's views of the grade's own partition
       (views/release_1.6_1250)
   * - the top's final layout
     - the repair stage's, with the spares on the herald mask ECO's layout
       as a level of their own (pnrc_top-spare)
     - the spare stage's, on the repair stage's layout
   * - the top's lane port buffers and delay cells in the routing stage
     - legalized with the other cells, as released
     - held where the clock stage balanced them

The grade's levels are pnrc_chan-1250 and pnrc_top-1250. They are
configured in signoff/pnrc_chan_1250.toml and signoff/pnrc_top_1250.toml,
each of which includes only its own limits, and built in
build/pnrc_chan_1250 and build/pnrc_top_1250. The patched sources are
copied to build/pnrc_top_1250/src. Module, instance, port, clock and mode
names are those of the released design. The testbench runs at the grade's
period (+period_ns=0.8) in every run, with ctl_clk and fclk at twice the
period, so the latency bound of 22 cycles (17.6 ns) and the goal of 125
results per 1,000 cycles per channel are judged in the grade's cycles.

Port budgets
~~~~~~~~~~~~

The budgets at the pins belong to the neighbours, so the grade keeps them in
absolute time. Lane data is valid from 300 ps before to 300 ps after each
fclk edge, pump_marker has an input delay of 400 ps, herald_word an output
delay of 360 ps and the AXI ports 890 ps each way. The uncertainty stays
27 ps for setup and 8 ps for hold, with 5% OCV. Every budget counts from the
mean arrival of its clock at the block's registers (at_mean_arrival in the
constraints), not from the clock pin.

.. list-table:: Port budgets by grade
   :header-rows: 1

   * - Ports
     - At the pins
     - Left to the block, 1.125 GHz
     - Left to the block, 1.25 GHz
   * - herald_word (core_clk)
     - output delay 360 ps
     - 888.9 - 360 - 27 = 501.9 ps
     - 800 - 360 - 27 = 413 ps
   * - pump_marker (core_clk)
     - input delay 400 ps
     - 888.9 - 400 - 27 = 461.9 ps
     - 800 - 400 - 27 = 373 ps
   * - s_axi_* (ctl_clk)
     - input and output delay 890 ps
     - 1777.8 - 890 - 27 = 860.8 ps
     - 1600 - 890 - 27 = 683 ps
   * - adc*_data, adc*_frame (fclkk, both edges)
     - valid 300 ps either side of each edge
     - input delay max 588.9 ps, min 300 ps
     - input delay max 500.0 ps, min 300 ps
   * - the partition's core_clk ports (cfg_*, core_rst_n, res_*, sts_*)
     - 0.675 of the period for the top's register and the strip
     - 600 ps, the partition keeps 288.9 ps
     - 540 ps, the partition keeps 260 ps

The herald registers have 413 ps beyond the mean arrival for their
clock-to-output delay and the wire to the north pins, and the marker's first
registers 373 ps for the wire from the pin and their setup. The lane input
delay is half the fclk period less 300 ps (800 - 300 = 500 ps) at most and
300 ps at least. Lane capture is centre-aligned, so each capture register
keeps 300 ps on either side of the edge less its own setup or hold time, in
both grades alike. The partition's port budget keeps the 1.125 GHz grade's
share of the period, 600 / 888.9 = 0.675, which is 540 ps of 800.

The top's port registers stay on the ordinary core_clk tree, within 40 ps
(5% of the period) of the mean arrival, as the clock check of sign-off
requires. In the released top they are clocked at 295.5 ps at SS, among the
295.0 to 349.2 ps of all registers. A short branch that clocks them early is
not used. About 158 ps shorter, it would raise the core_clk skew to about
210 ps against the limit of 100 ps, put the port registers about 150 ps from
the mean, and leave the phase-lock path into the herald register about
100 ps short of setup and the hold of herald_word at FF near zero (estimated
from release 1.5's timing).

Lane skew
~~~~~~~~~

The frame beats of the four lanes may reach the pins up to 1.33 ns apart
(the Emmerich-PNRC interface, section Lane format). The grade keeps that
time, which is 1.67 cycles at 800 ps against 1.5 cycles at 888.9 ps. The
release depends on the skew D between the lanes' frame entry writes as each
partition's core_clk sees them. That is the skew at the pins, plus the
difference in fclk insertion between the lanes, plus the core_clk skew
between the partitions' write-pointer synchronizers. The four partitions are
one layout, and in the released lane table the lanes' fclk insertions agree
within 0.5 ps at SS. With the core_clk skew at its limit of 100 ps, D is at
most 1333.3 + 0.5 + 100 = 1434 ps, or 1.79 cycles at 800 ps. In the grade's
layout the lanes' fclk insertions at SS start within 0.9 ps of each other
(113.4 to 114.3 ps) and the flat core_clk skew is 60.7 ps, so D is at most
1333.3 + 0.9 + 60.7 = 1395 ps, or 1.74 cycles.

The lane start follows from the elastic buffer of the Emmerich-PNRC
interface, section Elastic buffer, and the release rule of section Lane start
and release phase. Counted in core cycles from the rising fclk edge w at
which a lane writes its frame entry (the frame beat and the beat after it):

- The synchronized write pointer shows the entry to the read side in cycle v,
  which lies after w + 1 and no later than w + 2, or w + 3 when the
  synchronizer resolves one edge late.
- The read side starts reading in the cycle after it arms and reads one beat
  a cycle, so it runs one beat behind the pointer. The frame beat reaches the
  head in cycle v + 1, and the frame counter there is the lane's arrival.
- Arrivals therefore differ by at most 2 cycles for D below 2 cycles, or
  3 with one late synchronizer. The top compares them as signed 3-bit
  offsets (-4 to +3) from the lowest-numbered enabled lane, which holds a
  spread of 3 whichever lane that is.
- Every lane is released in the cycle R of the latest arrival plus two. The
  latest lane holds its frame beat at the head for 2 cycles, and the
  earliest for 2 cycles plus the spread of the arrivals, which is 3 or 4
  cycles for frame beats 1.33 ns apart.
- From its frame entry's write to R, the latest lane waits r = R - w of 4 to
  5 cycles and the earliest 4 + D to 5 + D, which is 5.67 to 6.67 cycles
  for frame beats 1.33 ns apart. A late report of the latest arrival adds a
  cycle to both.

The write side counts an entry as unread until the third rising fclk edge
after its second beat has entered the read register, so a running lane's
count settles at 3 + floor(r / 2) entries. It overflows at 8.

.. list-table:: Buffer at release, frame beats 1.33 ns apart at 800 ps
   :header-rows: 1

   * - Quantity
     - Latest lane
     - Earliest lane
   * - frame beat held at the head
     - 2 cycles
     - 3 or 4 cycles
   * - entries written and unread in cycle R
     - 3 (6 beats)
     - 3 or 4 (6 to 8 beats)
   * - of which the read side sees
     - 2
     - 3
   * - write side's count while running
     - 5
     - 5 or 6
   * - the same with both synchronizers one edge late
     - at most 7
     - at most 7
   * - margin against overflow (8 entries)
     - 3 entries, 1 with both late
     - 2 entries, 1 with both late
   * - cycles between the pointer showing an entry and the read of its first
       beat
     - 3, 2 with a late synchronizer
     - 4 or 5
   * - fewest unread beats that the read side sees while running
     - 4
     - 5 or 6

A lane underflows only when an entry is shown after the cycle in which its
first beat is due, so the latest lane keeps 3 cycles of margin, and 2 with a
late synchronizer. Both limits hold while D stays below 2 cycles. Beyond
that, one late synchronizer can make the spread of arrivals 4, which the
signed comparison takes for -4, and the earliest lane's r can reach 8, which
brings the count to 8 with a late read-pointer synchronizer. At 800 ps this
leaves 1600 - 1333.3 = 266.7 ps for the lanes' fclk insertion difference and
the core_clk skew together, against 444.4 ps at 888.9 ps. The grade
therefore takes frame beats 1.33 ns apart with the buffer counts and margins
of the 1.125 GHz grade, which are the same because both grades keep D below
2 cycles.

Partition size
~~~~~~~~~~~~~~

The released partition fills 55.9% of its core with its spares, which leaves
2.1% (about 81 um2) below 58% for the upsizing, hold buffers at FF and
retiming registers that 800 ps may need. The grade's partition is therefore
sized at 58% from its first full placement at 800 ps, as the released one
was at RTL freeze. The trial placed the
partition in 296 rows, the most that the fixed top outline allows.

.. list-table:: Partition size at 800 ps
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - synthesized cells
     - 12,518 cells
     - 1,870.9 um2
   * - scan registers
     - flops swapped for their scan twins
     - + 178.5 um2
   * - placed, with repair
     - 13,014 cells (trial)
     - 2,051.3 um2
   * - after the clock stage
     - trial, 54.8% of its 296-row core of 4,108.5 um2
     - 2,251 um2
   * - routed repair
     - x 1.017, as in the 1.125 GHz grade (2,095 um2 after the clock stage,
       2,130 um2 routed, before spares)
     - 2,289 um2
   * - spares
     - as in the 1.125 GHz grade
     - + 35 um2, 2,324 um2 in all
   * - core at 58%
     - 2,324 / 0.58 = 4,007 um2, and 4,007 / 51.408 um (952 sites) =
       77.95 um, rounded up to 289 rows (78.030 um)
     - 4,011.4 um2, 57.9% planned
   * - outline
     - core with a 1.08 um margin on each side
     - 53.568 x 80.190 um, 4,295.6 um2
   * - largest outline
     - four partitions leave the top's cells and SRAMs at 52% of the rest
       of the fixed core
     - 4,400 um2
   * - 1.125 GHz partition
     - 279 rows
     - 53.568 x 77.490 um, 4,151 um2
   * - placed and routed utilization
     - measured on the grade's final layout
     - 55.5% routed with the spares

Four grade partitions take 17,182 um2 of the top's 37,579 um2 core and leave
20,397 um2, which release 1.5's 10,320 um2 of top cells and SRAMs fill to
50.6% (49.2% with the 1.125 GHz partitions). Partitions of the largest
outline would leave 19,979 um2 and 51.7%.

Top and slot
~~~~~~~~~~~~

The grade's top keeps pnrc_top-exclude's die (393.12 x 98.28 um), its core
of 356 rows, and its pin shapes, pin edges and pin order, which the sign-off
configuration holds against that layout. Each slot takes the taller partition
at the same x as before, 10 rows above the core's south edge, so every lane's
pins stay where they are. Above the partitions, 13.2 um of rows remain for
the core_clk trunk, the partitions' feeds and the result repeaters
(97.2 - 3.792 - 80.190 um), against 15.9 um in the 1.125 GHz grade. The
M8 and M9 mesh and the bump positions are those of the 1.125 GHz grade. Both
levels of the grade carry spare clusters in their base layers, placed and
checked by the rules of release 1.4, with lists of their own.

SRAM power
~~~~~~~~~~

The requirements state the SRAMs' power for IR analysis at the 1.125 GHz
access rate. SRAM power follows the access rate, so the grade scales it by
1.25 / 1.125, which is the conservative side for both the power figure and
the IR analysis. The limits round 3 x 1.25 / 1.125 = 3.33 mW up to 3.34 mW
and 6 x 1.25 / 1.125 = 6.667 mW up to 6.67 mW.

.. list-table:: SRAM power for IR analysis, 1.25 GHz grade
   :header-rows: 1

   * - Macro
     - Count
     - Each at 1.125 GHz
     - Each at 1.25 GHz
     - Total at 1.25 GHz
   * - fakeram7_128x64
     - 4
     - 3 mW
     - 3.34 mW
     - 13.36 mW
   * - fakeram_256x64
     - 1
     - 3 mW
     - 3.34 mW
     - 3.34 mW
   * - fakeram_256x128
     - 4
     - 6 mW
     - 6.67 mW
     - 26.68 mW
   * - all SRAMs
     - 9
     -
     -
     - 43.38 mW (39 mW at 1.125 GHz)

The power goals keep the 1.125 GHz grade's energy per cycle. Scaled by
1.25 / 1.125, 3.80 mW becomes 4.22 mW for the partition and 68.0 mW becomes
75.6 mW for the top, and the limits hold them at 4.20 mW and 75.5 mW. The IR
limits stay 1% inside the partition and 2% at the top.

Trial and results
~~~~~~~~~~~~~~~~~

At 800 ps the released layouts would miss setup at SS by 52.3 ps in the
partition, 3.1 ps at the top and 53.2 ps in flat timing (their slacks of
+36.6, +85.8 and +35.7 ps less 88.9 ps). The grade's trial synthesized both
levels at 800 ps with the released settings and placed them with scan
registers, clock gates, OCV and uncertainty in (the release 1.6 run
record). Two classes of the placed top failed, the SRAM write data
into u_hist3 and the lane inputs, and the clock stage met both, as it does in
the 1.125 GHz grade. After the clock stage no class failed at either level.
The partition's worst path was in u_fit at +17.8 ps and the top's was the
SRAM write data at +30.3 ps. No SLVT cell, placement region, useful skew or
RTL change was needed, so the grade keeps the released settings and RTL.

The measured figures of both grades are compared, level by level, in the
release 1.6 run record, and the README gives them against the targets.

Compact derivative (release 1.7)
--------------------------------

The controller carries 16 copies of the block, so every um2 of its outline
is paid sixteen times. The compact derivative lays the 1.125 GHz block out
again in a smaller 4:1 outline, with the function, clocks, ports, port
budgets, uncertainty, OCV, routing layers, IR limits and power goals of the
released design. Its levels are pnrc_chan-compact and pnrc_top-compact,
configured in signoff/pnrc_chan_compact.toml and
signoff/pnrc_top_compact.toml, each of which includes only its own limits,
and built in build/pnrc_chan_compact and build/pnrc_top_compact. Module,
instance, port, clock and mode names are the released ones.

Everything that differs is set in flow/grades/compact.tcl, read by the same
synthesis, constraint and stage scripts as the grades' files (make
GRADE=compact). Its sources are rtl/, model/ and tb/ with the herald mask's
and the exclusion's patches, then the 1.25 GHz grade's testbench patch,
which adds test=lane_skew and changes no locked run, and last the patches
common to every level (section Lane arming mend (release 1.8)). The
derivative has no RTL patch of its own.

.. list-table:: Settings of the derivative
   :header-rows: 1

   * - Setting
     - 1.125 GHz grade
     - Compact derivative
   * - partition rows
     - 279 (53.568 x 77.490 um)
     - 268 (53.568 x 74.520 um)
   * - top rows
     - 356 (393.12 x 98.28 um)
     - 346 (382.32 x 95.58 um)
   * - lane rows under the partitions
     - open to every cell
     - held for the lane stages, which stay on their sites from placement
       on
   * - spares
     - placed on the routed layouts, levels of their own
     - placed after the clock stage and routed with the design
   * - trial repairs of global placement
     - kept
     - none kept
   * - price of slack in area during repair
     - 20% of area for 1% of period at the top
     - 3%, and slack beyond the target given back at both levels
   * - slack that the routed top gives back for area
     - none
     - beyond 40 ps, with the test pins' trees kept
   * - test_mode net
     - as repair leaves it
     - cut into lengths of at most 100 um in the clock stage
   * - histogram SRAM clocks
     - with the registers around them
     - 40 ps later than the registers around them

Outline
~~~~~~~

Sized at RTL freeze's rules from release 1.5's routed areas, with nothing
recovered, the derivative would need 269 partition rows and a die of 348
rows (36,956 um2). The outline is set instead at the goals, 268 rows at the
released 952-site width and a 4:1 die of 346 rows, and the area is
recovered to fit it.

.. list-table:: Outline of the derivative
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - partition cells and spares, release 1.5
     - 55.9% of its 3,872.6 um2 core
     - 2,165 um2
   * - partition core at 58%, nothing recovered
     - 51.408 um wide, 269 rows
     - 3,733.8 um2
   * - partition core at the goal
     - 268 rows of 0.27 um
     - 51.408 x 72.360 um, 3,719.9 um2
   * - partition outline
     - 1.08 um margin
     - 53.568 x 74.520 um, 3,991.9 um2
   * - partition cells and spares, derivative
     - routed, measured by make chan-check-final
     - 2,152.3 um2, 57.9%
   * - top cells, taps, spares and SRAMs, release 1.5
     - 49.2% of 20,975 um2
     - 10,320 um2
   * - die at 4:1, nothing recovered
     - 10,320 / 0.52 outside the partitions, whole rows
     - 348 rows, 384.48 x 96.12 um, 36,956 um2
   * - die at the goal
     - 346 rows, 4:1
     - 382.32 x 95.58 um, 36,542 um2
   * - core outside the partitions
     - 380.16 x 93.42 um less four partitions
     - 19,547.0 um2
   * - budget at 52%
     - 0.52 x 19,547.0 - 7,764.8 um2 of SRAMs
     - 2,399.6 um2 of cells, taps and spares
   * - top cells, taps and spares, derivative
     - routed, measured by make top-utilization
     - 2,349.0 um2, 51.7%

The nine SRAMs stand on the south edge in the released order. The
partitions, SRAMs and halos take 370.9 um of the 380.16 um core, so each
strip of rows beside them (the west strip, the four histogram engines and
the decision strip) gets 1.54 um more than its least width, against 3.34 um
in the released top. The boundary SRAM stack with its halo is 89.84 um tall
in the 93.42 um core. Each partition stands 10 rows above the core's south
edge, as released, with its lane pins above the block's, and 16.2 um of
rows remain above the partitions for the trunk and the result repeaters.

Area by class
~~~~~~~~~~~~~

The table gives the standard-cell area by class of release 1.5's routed
layouts and of the derivative's, from make area-table
(flow/area_classes.tcl). A repeater is counted with the net class that it
drives. Logic cells carry no unit in the flat netlist, so each takes the unit
of the registers that it feeds.

.. list-table:: Partition standard-cell area by class (um2)
   :header-rows: 1

   * - Class
     - Release 1.5
     - Derivative
   * - logic, other units
     - 168.2
     - 170.8
   * - logic, matched filter
     - 446.7
     - 449.6
   * - logic, fit
     - 418.4
     - 407.8
   * - registers and clock gates
     - 932.4
     - 935.7
   * - repeaters, configuration
     - 4.6
     - 4.5
   * - repeaters, lane stages
     - 3.4
     - 3.4
   * - repeaters, other
     - 17.3
     - 16.3
   * - repeaters, partition crossing
     - 4.6
     - 4.4
   * - repeaters, scan
     - 20.6
     - 12.8
   * - hold cells
     - 57.4
     - 53.8
   * - clock tree
     - 32.3
     - 35.2
   * - taps
     - 23.8
     - 22.9
   * - spares
     - 34.9
     - 34.9
   * - total
     - 2164.5
     - 2152.3

.. list-table:: Top standard-cell area by class (um2)
   :header-rows: 1

   * - Class
     - Release 1.5
     - Derivative
   * - logic, classifiers
     - 47.8
     - 48.4
   * - logic, histogram engines
     - 179.0
     - 182.0
   * - logic, other units
     - 141.3
     - 143.8
   * - logic, bin tracker and decision
     - 117.0
     - 119.5
   * - logic, memory access
     - 100.6
     - 104.4
   * - registers and clock gates
     - 639.2
     - 648.1
   * - repeaters, configuration
     - 147.9
     - 86.7
   * - repeaters, herald and decision
     - 17.6
     - 5.9
   * - repeaters, lane stages
     - 67.7
     - 67.7
   * - repeaters, memory access
     - 407.0
     - 245.1
   * - repeaters, other
     - 53.5
     - 32.7
   * - repeaters, partition crossing
     - 47.4
     - 32.5
   * - repeaters, scan
     - 52.1
     - 36.1
   * - repeaters, SRAM bus
     - 215.9
     - 172.3
   * - hold cells
     - 46.5
     - 125.3
   * - clock tree
     - 99.5
     - 114.2
   * - taps
     - 128.2
     - 124.2
   * - ties
     - 0.1
     - 0.0
   * - spares
     - 42.7
     - 60.1
   * - total
     - 2550.9
     - 2349.1

Logic and registers stay within 2% of release 1.5's, so no logic that the
function does not need was found, and no RTL patch was made. The top's
recovery came from repeaters. Release 1.5's top kept the buffers of the
global placer's trial repairs, placed before the cells were spread, and
paid 20% of area for each 1% of period. The derivative keeps none of them
and pays 3%, so repair buffers only what the legal placement needs. It also
gives the routed top's slack beyond 40 ps back for area. Hold cells rose
from 46.5 to 125.3 um2, because the recovered paths are faster at FF and the
histogram SRAMs are clocked later.

Lane rows and spares
~~~~~~~~~~~~~~~~~~~~

Each partition's lane stages (a port buffer in the first row under each lane
pin and six delay cells above it) form a column under the pin, with 1.24 um
gaps between columns. In the derivative the ten rows under each partition
are a placement region that holds only these stages. The global placer is
kept out of them by a blockage while it runs, every cell that it or a
repair leaves in another region joins that region's group before it is
legalized, and the stages are held on their sites from the placement stage
on. make top-lane-rows checks, at placement and on the final layout, that
the rows hold the 928 stage cells, taps and fill and nothing else, and that
every stage cell lies within 0.6 um of its pin.

The spares are placed by release 1.4's rules and mix on the clock stage's
layout, before routing, and their tie nets are routed with the design. The
partition has 18 clusters of 16 cells (288 cells, 2.12% of its standard
cells) and the top 31 clusters (496 cells, 2.76%). No cluster stands in the
lane rows. Every core_clk register of the partition has a cluster within
9.0 um (15 um allowed) and every register of the top one within 17.5 um
(20 um allowed). The partition's three lowest clusters miss the spare
check's 1 um clearance from the fclk tree, which is routed after them (47
cells, listed as open). The lists are flow/pnrc_chan/spares_compact.tsv
and flow/pnrc_top/spares_compact.tsv.

Histogram SRAM clocks
~~~~~~~~~~~~~~~~~~~~~

Each SRAM's clock gate is lengthened until the SRAM is clocked with the
registers within 40 um of it. In the narrower strip the software write data
from u_memory_access in the centre to u_hist3 missed setup at SS by 11.9 ps
in flat timing, with the SRAM clocked 70 ps before its launching register,
while the SRAM's output paths kept over 290 ps. The derivative clocks the
four histogram SRAMs 40 ps after the registers around them. Hold at their
inputs stays positive at FF.

Lane arming mend (release 1.8)
------------------------------

Release 1.8 makes every level arm its lanes by the rule of section Channel
pipeline. The change is eco/lane_arm_rtl.patch, which adds to the elastic
buffer a two-stage synchronizer of the write side's reset into core_clk, a
flag register and one term of the hold's exit condition, three registers
per lane. It stands with the testbench's two patches in flow/grade.tcl as
the patches common to every level, which make applies last to each level's
copy of rtl/, model/ and tb/, after the level's own, so rtl/ stays as it
was frozen. The released 1.125 GHz levels build from that copy in
build/pnrc_top/src.

The change lies inside the partition, whose ports, pin shapes, pin places,
pin order, outline and port budgets stay as they were. The three
partitions, pnrc_chan, pnrc_chan-1250 and pnrc_chan-compact, are
synthesized and laid out again by their own flows. No top is laid out
again. The 1.125 GHz tops read release 1.2's partition views as before,
and the grade's and the derivative's tops read the views of their own
partitions as releases 1.6 and 1.7 built them, committed in
views/release_1.6_1250 and views/release_1.7_compact, so make rebuilds all
six top layouts with the final DEFs of their releases. Each partition's
router keeps clear of its frozen tops' own metal over it, listed from the
tops' GDS by flow/pnrc_chan/top_metal.py in flow/pnrc_chan/top_metal.tsv
for the 1.125 GHz tops and in top_metal_1250.tsv and top_metal_compact.tsv
for the others, and each partition is held to its tops' abstract and lane
table (make chan-interface, with GRADE for the others). Sign-off of the
tops, flat timing, the lanes at the block's pins, power and the hand-off
read each new partition's own views, netlist and extraction.

The new crossing is bounded as the overflow flag's is, by one core period
with no hold relation, in constraints/pnrc_chan.sdc and in the flat
timing's partition crossings, and each partition's sign-off configuration
lists it as a synchronizer.

Lane stop mend (release 1.9)
----------------------------

Release 1.9 adds to every level the read side's count of still cycles in
the armed and searching states (section Channel pipeline). The change is
eco/lane_stop_rtl.patch, a four-bit count and a copy of the synchronized
write pointer per lane, which flow/grade.tcl lists after the arming mend
among the patches common to every level, with the testbench's patch
eco/lane_stop_tb.patch. It adds no crossing. The three partitions are laid
out again, and no top is, as in release 1.8.

Each new partition is held to its tops' views, the abstract, lane table and
timing models that the tops were laid out with, by make chan-interface
(chan-pins, chan-lanes-check, chan-insertion-check, chan-edges,
chan-clearance). The route stage's openings in the edge strips are one least
spacing wide beside each pin and end one spacing behind it, so that no other
net takes a pin's track inside the strip. On the routed layout a trim step
(flow/pnrc_chan/trim.tcl) sets the core_clk root to the grade's cell, resizes
the buffers between the fclk pin and the capture registers, one at a time,
where that brings the capture slacks nearer the lane table, and gives a
lane bit still more than 3 ps off the table another delay cell that fits its
slot.

Verification
------------

The specification and a SystemVerilog reference model come first. The
self-checking top-level testbench is written from the specification,
independently of the RTL, and compares each result and herald word with the
model. The partitions are tested where they stand, in the top's testbench.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Stimulus
     - Pass condition
   * - test=workload
     - start-up and calibration, then 240 bins 8 cycles apart with a pulse
       on every channel, 120 with random photon numbers and 120 alternating
       1 and 4 with half a sample of jitter, random lane phases
     - every herald and histogram count as the model gives, FIGURE
       latency_cycles (worst over all pulses, printed for each edge phase
       and lane) and FIGURE classified_per_kcycle (least over the channels)
   * - test=workload, window
     - the same run
     - FIGURE sustained_from_ns and sustained_to_ns around the whole 8-cycle
       periods from the first herald to the last fit window at the pins, in
       which every lane gives exactly one result and no bus access ends;
       power is read over this window
   * - test=switch
     - one configuration switch (template load and bank swap) at each of 32
       phases after a marker under sustained load
     - every result matches the model with exactly one set and one bank
   * - test=registers
     - reset values, access rules, SLVERR cases, a write and a read in one
       cycle, rows written twice, refused memory operations, a command with
       LOAD and SWITCH
     - every response and row as the interface gives
   * - test=bins
     - saturating counts, a full-scale fit, a threshold that needs bit 16,
       a negative threshold, lockouts taken as 24 and 32, offsets and
       windows at their limits, and a negative pulse with negative samples
       at window positions 2 and 4 and an unsaturated fit, with its edge at
       each position of the sample group
     - results in the model's bins, counts stop at 65535
   * - test=workload_clear
     - read-and-clear of rows in a loop under sustained load, then 16 reads
       and read-and-clears with the MEM_OP handshake 0 to 7 cycles after a
       result on the row reached the top
     - counts read plus final contents equal the model's; every read holds
       each result that reached the partition's res_valid pin before the
       handshake cycle and none that reached it after the answer
   * - test=resets
     - random traffic, then both resets together at minimum length, ctl_rst_n
       alone at 24 offsets of an access, core_rst_n alone and with ctl_rst_n
       at 16 offsets of an access and 8 offsets of a herald, an access in
       the first cycle after each reset
     - responses, registers and rows as the interface gives, herald_word
       correct or zero
   * - test=fclk_stop
     - fclk2 stopped at each write-pointer value, then each reset, then the
       clock restarted
     - channel 2 reports down and gives nothing, then returns at the same
       latency
   * - test=fclk_resume, also run first in the run of test=fclk_stop
     - an fclk stopped low right after the write that leaves the write
       pointer at 0 with a frame entry captured: on lane 3 running in
       traffic, on lane 1 before a RELOCK and on lane 2 before a core reset
       and start-up; and on lane 0 at pointer 15 before a RELOCK; then,
       after RELOCKs timed so that the stream's first frame beat lies in
       entry 0 (lane 2) or 2 (lane 0) and its second in entry 4 (lane 3) or
       7 (lane 1), the clock stopped low after that entry's falling edge for
       90 to 156 edge times; each clock resumed on its old grid
     - STICKY shows the underflow alone and the running lane returns by
       itself, with heralds and counts as the model gives; after a lock
       formed while a clock was stopped, PHASE (every ARRIVALk and
       RELEASE_PHASE) equals that of a RELOCK with every clock running; a
       stop after a RELOCK gives no STICKY bit while the lane is armed
       (entry 0) and UNDERFLOWk alone while it searches, and PHASE equals
       that of a RELOCK with every clock running
   * - test=fclk_resume, trim steps
     - on each lane, LANE_RESTARTs with two steps of the lane's clock, each
       one core period and four cycles apart, 19, 23 or 27 cycles after the
       restart, so that some fall while the lane searches and its head runs
       empty; the delay then taken back a quarter period a cycle while the
       lane runs
     - every lane comes up, STICKY stays clear, and RELEASE_PHASE and LOCKED
       stay as they were
   * - test=fclk_resume, pulse before the frame beat
     - on each lane, a LANE_RESTART timed so that the search reads and drops
       the six beats before the new stream's first frame beat, with a
       1-photon pulse whose edge lies in the last of them; a lane whose
       frame beat would wait more than two cycles for the release phase
       is first delayed by whole core periods
     - the pulse gives no count, STICKY stays clear and the lane comes up
       at its arrival
   * - test=lanes
     - lane phases swept across a core edge with 1,100 restarts, a lane run
       fast and slow into overflow and underflow, and on every lane a run
       fast into overflow on each of the eight buffer entries, with pulses
       at the end of the delivered stream and around the start of the
       restarted one
     - the release phase after every restart, class codes and latency
       after every 25th, sticky bits and recovery, the last beat delivered
       before each overflow and the first frame after its restart
   * - test=mask (ECO bench)
     - every mask value under sustained traffic with n = 1 on several
       channels at once, one mask write at each core cycle from four before
       to three after its first herald, and a mask write with every channel
       idle and no memory access, then traffic
     - every herald word as the model gives with the mask held in the cycle
       before the word, each nonzero mask changing at least one word, class
       codes unchanged, all four masked giving hit and chosen at 0
   * - test=mask_resets (ECO bench, from a random start)
     - control reset alone in traffic, RELOCK, refused CHAN_EN and
       HERALD_EN writes, a mask-only write while HERALD_EN is clear or set,
       core reset alone
     - control reset and RELOCK leave the mask, core reset clears it, a
       refused write changes no field, CTRL reads back
   * - test=exclude (exclusion bench)
     - under sustained traffic with n = 1 on several channels: each lane
       fault on each channel in mid-traffic and its clear, a clear in the
       cycle of a new event, the exclusion with the mask, all four channels
       excluded, each reset alone with the first access after it, RELOCK
       at each of the eight frame-counter values with release phases 5 and
       6, and a lost and a gained beat at each frame position with edges at
       samples 0 to 3 and the channel's window last in its bin
     - every herald word as the model gives with the lane bits held in the
       cycle before the word; the first excluded word and the first after
       the clear exactly; no result whose window holds a slipped sample
       chosen; STICKY clean after RELOCK and the first herald after
       HERALD_EN able to set hit; no class code from a boundary row that
       was never loaded
   * - test=lane_skew (1.25 GHz grade's bench)
     - eight trials with the lanes' frame beats 0, 0.443, 0.887 and
       1.33 ns apart at the pins in a new order each, starting an eighth
       of a cycle later each time, each after a RELOCK, with 24 bins of
       traffic
     - the phase locked with the release two counts after the latest
       arrival, each lane's arrival within a count of its delay, every
       herald word and class code as the model gives, STICKY and the
       status free of lane faults, latency within 22 cycles

The grade's bench runs every test at +period_ns=0.8. Where a lane's random
delay puts every quarter-period ramp of test=exclude on a core edge, the
grade's bench tries the ramp once more an eighth of a period further on.

Every run passes in Verilator and in the four-state simulator at commit
f365a6c, and test=resets also passes from a random start state. The workload
gives latency_cycles 19 against the bound of 22 and classified_per_kcycle
125 against the goal of 125.

Sign-off runs the sign-off command for each partition and for the top. It
covers the testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, timing in both modes at the slow and fast corners
with extracted parasitics and 5% OCV, port budgets, electrical rules, the
layout, the power grid and static IR drop, DRC and LVS. The project's
scripts cover the rest: a scan shift simulation through all ten chains, a
short four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, and each target of this
specification that the sign-off command does not measure. A floorplan check in
CI holds the placed design to the utilization, keep-outs, pin sides, macro
orientation, scan chains and routing layers given here.

CI runs the lock, design, bench, coverage and mutant checks of the sign-off
command at both levels, the partition's flow to its routed database and
views (which the top's early check reads), equivalence of the placed
partition with the RTL, the early sign-off of each level and the floorplan
check.

Figures in this document that no run has measured are marked planned or
estimated. Measured figures are recorded with the runs.
