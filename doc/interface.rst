Emmerich-PNRC interface
=======================

This document gives everything that is seen at the ports and registers of
pnrc_top and of the channel partition pnrc_chan. A testbench or a driver can be
written from it alone. Sizes are given for the default package setting of the
filter length (``pnrc_pkg::TAPS``). Cycle numbers count rising edges of
core_clk unless a clock is named.

The block comes in two speed grades with the same ports, registers and cycle
behaviour. The 1.125 GHz grade runs core_clk at 1.125 GHz and ctl_clk and
each fclk at 562.5 MHz. The 1.25 GHz grade runs them at 1.25 GHz and 625 MHz.
Times in nanoseconds below are those of the 1.125 GHz grade, except where both
are given.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     - (1.125 GHz)
     - north
     - core clock of the top and every partition
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - pump_marker
     - in
     - 1
     - core_clk
     - north
     - one-cycle pulse at the start of each pump time bin
   * - herald_word
     - out
     - 24
     - core_clk
     - north
     - herald to the switch driver, registered
   * - ctl_clk
     - in
     - 1
     - (562.5 MHz)
     - west
     - AXI4-Lite clock, rising edges aligned with core_clk
   * - ctl_rst_n
     - in
     - 1
     - asynchronous
     - west
     - reset of the AXI slave and register file, active low
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - in/out
     - see below
     - ctl_clk
     - west
     - AXI4-Lite slave, 16-bit address, 32-bit data
   * - fclk0 to fclk3
     - in
     - 1 each
     - (562.5 MHz)
     - south
     - forwarded clock of ADC lane k, both edges used
   * - adc0_data to adc3_data
     - in
     - 32 each
     - fclkk, both edges
     - south
     - four offset-binary samples a beat, sample 0 in bits 7:0 and earliest
   * - adc0_frame to adc3_frame
     - in
     - 1 each
     - fclkk, both edges
     - south
     - high on the frame beat, one beat in eight
   * - scan_en
     - in
     - 1
     - static
     - west
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - west
     - test mode: forces every clock gate open
   * - scan_in
     - in
     - 10
     - per chain
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 10
     - per chain
     - west
     - scan chain outputs

The AXI4-Lite signals are s_axi_awaddr[15:0], s_axi_awprot[2:0],
s_axi_awvalid, s_axi_awready, s_axi_wdata[31:0], s_axi_wstrb[3:0],
s_axi_wvalid, s_axi_wready, s_axi_bresp[1:0], s_axi_bvalid, s_axi_bready,
s_axi_araddr[15:0], s_axi_arprot[2:0], s_axi_arvalid, s_axi_arready,
s_axi_rdata[31:0], s_axi_rresp[1:0], s_axi_rvalid and s_axi_rready. The prot
inputs are ignored.

Scan chains are numbered as follows. Chains 0 to 7 are the partitions' own
chains (chain 2k is the core_clk chain of u_chank and chain 2k+1 its fclk
chain). Chain 8 is the top's core_clk chain and chain 9 its ctl_clk chain.
Every chain inverts, because the kit's scan register has only an inverted
output.

Lane format
-----------

Each lane carries one beat on every edge of its fclk. A beat holds four 8-bit
samples in offset binary (sample 0 in bits 7:0 is the earliest in time) and the
frame bit. The ADC sets the frame bit on one beat in every eight, so frames are
32 samples (7.11 ns, or 6.4 ns in the 1.25 GHz grade) apart, and it sets it at the same sampling instant on all
four lanes. At the pins, data and frame are valid from 300 ps before to 300 ps
after each fclk edge. Every fclk runs at exactly half the core_clk frequency
with an unknown and fixed phase. The four lanes' frame beats must reach the
pins within 1.33 ns of each other in both grades, which is 1.5 core cycles at
1.125 GHz and 1.67 core cycles at 1.25 GHz.

The partition subtracts 128 from every sample after capture, so the datapath
works on signed samples x[n] from -128 to 127.

Herald word
-----------

herald_word is zero in every cycle but one per time bin. It stays zero while
core reset is active, while HERALD_EN is clear and before the release phase is
locked. A bin gives its word whatever the herald mask and the lane faults, so a bin
with every channel masked or excluded gives valid, sequence and class codes
with hit and chosen at 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 23
     - valid
     - high for one cycle per bin
   * - 22:15
     - sequence
     - bin number modulo 256, counted from 0 for the first marker after core reset
   * - 14:3
     - class codes
     - three bits a channel, channel 0 in bits 5:3; 0 for no result in the
       window, else the photon number n plus 1
   * - 2
     - hit
     - some channel with its HERALD_MASK bit clear and no lane fault (see
       STICKY) has n = 1
   * - 1:0
     - chosen
     - the lowest-numbered channel with n = 1, its HERALD_MASK bit clear
       and no lane fault, or 0 without a hit

Time bins
---------

pump_marker is registered at the pin. A marker that is high at the pin in
cycle m - 1 opens bin b in cycle m. Channel k's acceptance window covers the
cycles m + OFFSETk.OFFSET to m + OFFSETk.OFFSET + w - 1, where w is 2 if
OFFSETk.WIDE is set and 1 otherwise. A class result of channel k that is valid
in its class register in a window cycle belongs to bin b. The herald word of
bin b is driven in cycle m + max over k of (OFFSETk.OFFSET + w). Markers must
be at least eight cycles apart. Offsets run from 0 to 31, so at most five bins
are open at once.

A class result that falls in no window is counted in the histogram only.

Signal processing
-----------------

The rules below hold for each channel and are what the reference model
computes. The partition applies them to the samples in the order they were
sampled.

Matched filter
  y[n] = sum over i from 0 to TAPS - 1 of c_i * x[n - i], with signed 6-bit
  coefficients c_i and a 17-bit signed result. c_0 weights the newest sample.

Edge
  Sample n is an edge if y[n - 1] < T and y[n] >= T, with the signed 17-bit
  threshold T, the detector is armed and n is not inside a lockout. Each
  y[n] is computed with the coefficient set of sample n's group, and both
  sides of the crossing are compared with the threshold of sample n's group. After an
  edge at n0, the samples n0 + 1 to n0 + L - 1 are inside the lockout, where L
  is the lockout length of the edge's sample group (24 to 32 samples, values
  outside that range are taken as 24 or 32). A crossing inside the lockout is
  lost, and a filter output that is still above T when the lockout ends gives
  no edge.

Arming
  After every lane restart the detector is disarmed while the first TAPS + 8
  samples of the new stream enter the filter. The new stream starts with the
  frame beat that is released at the release phase, and beats read before the
  release are discarded. With the frame beat's sample 0 counted as sample 0,
  the first sample that can be an edge is sample TAPS + 8, and its y[n - 1]
  is taken from the new stream.

Window and fit
  The fit window is x[n0 - 4] to x[n0 + 3]. The slope sum is
  S = sum over j from 0 to 7 of s_j * x[n0 - 4 + j] and the amplitude sum
  A = sum over j of a_j * x[n0 - 4 + j], with signed 8-bit weights, both
  exact in 19 bits. slope = sat16(S >>> shift_s) and amplitude =
  sat16(A >>> shift_a), where >>> is an arithmetic shift and sat16 saturates
  to -32768 to 32767.

Binning
  abin = clamp((amplitude - aoff) >>> ashift, 0, 63) and sbin =
  clamp((slope - soff) >>> sshift, 0, 31), with signed 12-bit offsets and the
  subtraction done in 17 bits.

Classification
  The classifier reads boundary row {epoch, abin}, which holds four signed
  16-bit thresholds t0 to t3 (t0 in bits 15:0). The photon number n is the
  number of thresholds with t_i <= slope, from 0 to 4. Thresholds should be
  ascending. The rule counts them as stored.

Histogram
  Every result adds one to the saturating 16-bit count at histogram row
  {abin, sbin[4:3]}, lane sbin[2:0] (bits 16 * lane + 15 to 16 * lane). A
  count stays at 65535.

Every result is computed with one configuration: the coefficient set and
boundary bank of the epoch of its edge's sample group.

Template rows
-------------

The template store holds 64 sets of four 64-bit rows; set s is rows 4s to
4s + 3. A load copies one set into a channel's inactive coefficient buffer.

.. list-table::
   :header-rows: 1

   * - Row
     - Bits
     - Field
   * - 0
     - 6i + 5 : 6i
     - filter coefficient c_i, for i from 0 to TAPS - 1; other bits unused
   * - 1
     - 8j + 7 : 8j
     - slope weight s_j, j from 0 to 7 (j = 0 weights the earliest sample)
   * - 2
     - 8j + 7 : 8j
     - amplitude weight a_j
   * - 3
     - 16 : 0
     - edge threshold T, signed
   * - 3
     - 20 : 17
     - shift_s
   * - 3
     - 24 : 21
     - shift_a
   * - 3
     - 30 : 25
     - lockout length L
   * - 3
     - 42 : 31
     - aoff, signed
   * - 3
     - 46 : 43
     - ashift
   * - 3
     - 58 : 47
     - soff, signed
   * - 3
     - 62 : 59
     - sshift
   * - 3
     - 63
     - unused

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. A write with
s_axi_wstrb other than 4'b1111, an access with address bits 1:0 not zero and
an access to an address not listed are answered with SLVERR and have no
effect. Bits not listed read as zero and are ignored on write. A write to a
read-only register is answered OKAY and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x0000
     - ID
     - RO
     - ctl
     - 0x504E5243
   * - 0x0004
     - CTRL
     - RW
     - core
     - [3:0] CHAN_EN, [4] HERALD_EN, [11:8] HERALD_MASK
   * - 0x0008
     - STATUS
     - RO
     - core
     - [3:0] LANE_UP, [7:4] CFG_VALID, [8] PHASE_LOCKED, [9] EPOCH,
       [10] SWITCH_BUSY, [11] LOAD_BUSY
   * - 0x000C
     - STICKY
     - RW1C
     - core
     - [3:0] OVERFLOW, [7:4] UNDERFLOW, [11:8] FRAME_ERROR,
       [12] CORE_RESET_SEEN
   * - 0x0010
     - COMMAND
     - WO
     - core
     - [0] SWITCH, [1] LOAD, [2] RELOCK, [7:4] LANE_RESTART
   * - 0x0014
     - LOAD_SEL
     - RW
     - ctl
     - [5:0] SET, [9:8] CHANNEL
   * - 0x0018
     - PHASE
     - RO
     - core
     - [2:0] RELEASE_PHASE, [3] LOCKED, [6:4] ARRIVAL0, [10:8] ARRIVAL1,
       [14:12] ARRIVAL2, [18:16] ARRIVAL3, [23:20] FRAME_SEEN
   * - 0x001C
     - BIN_SEQ
     - RO
     - core
     - [7:0] sequence number of the next bin
   * - 0x0020 + 4k
     - OFFSETk
     - RW
     - core
     - [4:0] OFFSET, [8] WIDE, for channel k from 0 to 3
   * - 0x0030 + 4k
     - DELAYk
     - RO
     - core
     - [5:0] DELAY, [8] SEEN, for channel k from 0 to 3
   * - 0x0040 + 4i
     - STAGEi
     - RW
     - ctl
     - bits 32i + 31 to 32i of the staged row, i from 0 to 3
   * - 0x0050
     - MEM_ADDR
     - RW
     - ctl
     - [7:0] ROW, [11:8] TARGET
   * - 0x0054
     - MEM_OP
     - WO
     - core
     - [1:0] OP: 1 read, 2 write, 3 read-and-clear

Reset values are zero, except STICKY.CORE_RESET_SEEN, which core reset sets.
Write-only registers read as zero.

CTRL
  A write that sets CHAN_EN bit k while CFG_VALID bit k is clear is answered
  with SLVERR and has no effect. A write that sets HERALD_EN while
  PHASE_LOCKED is clear is answered with SLVERR. Clearing bits is always
  accepted. A channel whose enable is clear drops its lane's samples and keeps
  its lane restarted.

  HERALD_MASK bit k takes channel k out of the multiplexing choice while its
  pulses are still classified, counted and reported: a masked channel can
  neither set hit nor be chosen, and its class code in the herald word is
  unchanged. A write that changes only HERALD_MASK is accepted whether
  HERALD_EN is set or not, and a refused CTRL write changes no field, the
  mask included. Software writes CTRL as a whole, so it rewrites CHAN_EN and
  HERALD_EN with their current values. Core reset clears HERALD_MASK, while
  control reset and RELOCK leave it. With HERALD_MASK at zero the herald word
  is that of a block without the field.

  Let cycle a be the core cycle that begins at the ctl_clk edge at which
  s_axi_awvalid and s_axi_awready are both high for an accepted CTRL write
  (the core domain idle, no memory operation waiting). The new mask and
  HERALD_EN are held from cycle a + 3, and the herald word driven in cycle c
  is decided with the values held in cycle c - 1, so the first herald word
  that they govern is driven in cycle a + 4. s_axi_bvalid rises in cycle
  a + 6.

OFFSETk
  A write while HERALD_EN is set is answered with SLVERR. An accepted write
  is held from cycle a + 3, with cycle a taken as for CTRL, and applies at
  once to every open bin as well as to later ones, because each bin's windows
  and closing cycle are compared with the offsets held in every cycle. A bin
  opened before cycle a + 3 can therefore miss a result that lay in the
  window of the offset held at its marker. Software sets HERALD_EN only once
  every such bin has given its word. The last of these words is driven no
  later than cycle a + 35, 32 cycles after the new offset is first held, so
  the CTRL write that sets HERALD_EN is accepted in cycle a + 32 or later.

DELAYk
  DELAY is the number of cycles from the cycle in which the latest marker was
  registered (m) to the cycle in which channel k's latest class result was
  valid, saturated at 63. A marker registered in the same cycle as the result
  counts, and DELAY is then 0. SEEN is set by the first class result after
  core reset. Offsets are calibrated with it: one pulse on every channel, then
  OFFSETk.OFFSET is set to DELAY, or to DELAY - 1 with WIDE set to allow one
  cycle of lane uncertainty.

STATUS
  LANE_UP bit k is set while lane k is released and delivering samples.
  CFG_VALID bit k is set by every completed configuration switch and cleared
  by core reset. EPOCH is the epoch in use by every channel once SWITCH_BUSY
  has cleared.

STICKY
  A lane fault of channel k is OVERFLOW[k], UNDERFLOW[k] or FRAME_ERROR[k].
  While any of the three is set, channel k is out of the multiplexing choice
  exactly as with its HERALD_MASK bit: it can neither set hit nor be chosen,
  its class code in the herald word is unchanged, and its results are still
  counted in its histogram. CORE_RESET_SEEN excludes nothing. A frame error
  is counted only while the release phase is locked, in STICKY and in the
  exclusion alike, so the frame check of a lane that RELOCK restarts sets no
  bit. Writing a one clears a bit, and a bit whose event comes in the cycle
  of the clear stays set. The channel rejoins once all three of its bits are
  clear. Core reset clears them. Control reset, RELOCK and LANE_RESTART leave
  them, and a restart by software sets no bit. CTRL shows the mask alone,
  and software sees the exclusion here.

  Let cycle r be the cycle in which a lane's read side acts on an overflow,
  an underflow or a frame error (Restart, below). For a frame error, r is the
  cycle in which the faulty beat is at the head of the buffer, the cycle
  before it would enter the read register. The top's status register holds
  the event from cycle r + 2 and STICKY from r + 3. The herald word
  driven in cycle c is decided with the bits held in cycle c - 1, so the
  first herald word that excludes the channel is driven in cycle r + 4 after
  an overflow or underflow. A frame error also excludes its channel from the
  cycle in which the status register holds it, so after a frame error the
  first excluded herald word is driven in cycle r + 3. For an accepted STICKY
  write, with cycle a taken as for CTRL, the cleared bits read clear from
  cycle a + 3, and the first herald word that can choose the channel again is
  driven in cycle a + 4.

COMMAND
  SWITCH requests a configuration switch. It is answered with SLVERR if
  SWITCH_BUSY or LOAD_BUSY is set. LOAD copies template set LOAD_SEL.SET into
  the inactive coefficient buffer of channel LOAD_SEL.CHANNEL; it is answered
  with SLVERR if SWITCH_BUSY or LOAD_BUSY is set. RELOCK clears the release
  phase and HERALD_EN and restarts every lane, and the phase is derived
  again. LANE_RESTART
  bit k restarts lane k. A write with several bits set performs RELOCK and the
  restarts, then LOAD, and SWITCH only if neither LOAD nor a busy flag refuses
  it; its response is SLVERR if any part was refused.

Memory access
-------------

Software reaches the nine memories through the staging registers. A row is
written by writing STAGE0 to STAGE3 and MEM_ADDR and then writing 2 to MEM_OP.
A row is read by writing MEM_ADDR and then 1 to MEM_OP, after which STAGE0 to
STAGE3 hold the row. The MEM_OP write is answered only when the access has
been done in the core domain.

.. list-table::
   :header-rows: 1

   * - TARGET
     - Memory
     - Row bits
     - Data
     - Operations
   * - 0 to 3
     - boundary SRAM of channel TARGET
     - ROW[6] bank, ROW[5:0] amplitude bin, ROW[7] ignored
     - STAGE0 and STAGE1 (thresholds t0 to t3); read clears STAGE2 and STAGE3
     - read; write to the inactive bank while SWITCH_BUSY is clear
   * - 4 to 7
     - histogram SRAM of channel TARGET - 4
     - ROW[7:2] amplitude bin, ROW[1:0] slope bin bits 4:3
     - STAGE0 to STAGE3 (eight counts, lane 0 in STAGE0[15:0])
     - read, write, read-and-clear
   * - 8
     - template store
     - ROW[7:0], set ROW[7:2], row ROW[1:0]
     - STAGE0 and STAGE1; read clears STAGE2 and STAGE3
     - read; write while LOAD_BUSY is clear

Any other operation or target, a write to the active bank of a boundary SRAM
(ROW[6] equal to STATUS.EPOCH), a boundary write while SWITCH_BUSY is set and a
template write while LOAD_BUSY is set are answered with SLVERR and change
nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - histogram update and software read of the same row
     - the read returns the row as it stood in one cycle between the MEM_OP
       write's handshake and its answer, with every update whose result
       reached the top (res_valid at the partition's pin) before that cycle
       and none after it
   * - histogram update and software write of the same row
     - an update in flight is written first, then the software row; counts
       of later results add to the software row
   * - histogram update and read-and-clear of the same row
     - the read and the write of zeros take two adjacent slots with no update
       between them, so every count is either returned or left in the row
   * - two results of different channels
     - independent: each channel has its own histogram SRAM and boundary SRAM
   * - configuration switch and pulses in flight
     - each result uses the epoch of its edge's sample group; the switch
       takes effect at channel k on the first sample group whose results can
       fall in the window of the first bin that opens after the request
       (marker cycle m), except that for OFFSETk.OFFSET below 12 the results
       in that bin's window before cycle m + 12 still use the old epoch
   * - configuration switch and boundary writes or template loads
     - refused with SLVERR from the request until the last old-epoch result
       has been classified and counted (SWITCH_BUSY)
   * - template load and switch request
     - a switch request while a load runs is refused with SLVERR
   * - AXI write and read
     - The slave serves one access at a time. An idle slave takes the write
       when s_axi_awvalid and s_axi_wvalid are both high, and otherwise a read
       if s_axi_arvalid is high, and raises the ready outputs of the access
       it took one ctl_clk cycle later. An access offered while another is
       being served waits.
   * - AXI write address and write data
     - both are accepted in the same cycle, once both are valid
   * - software access and core reset
     - see Resets: an accepted access completes with its true response
       before the core domain is reset
   * - software access and ctl reset
     - the slave returns to idle and gives no response; an access whose core
       part has not started has no effect, and one that has started
       completes in the core domain

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
     - Leaves
   * - core_rst_n
     - 40 core_clk cycles (35.6 ns, or 32.0 ns in the 1.25 GHz grade)
     - every core_clk register of the top and the partitions, every lane's
       fclk logic whose fclk runs, the handshake
     - the SRAM contents, the partitions' coefficient buffers, the ctl-domain
       registers (LOAD_SEL, STAGE, MEM_ADDR)
   * - ctl_rst_n
     - 8 ctl_clk cycles (14.2 ns, or 12.8 ns in the 1.25 GHz grade)
     - the AXI slave, the ctl-domain registers, the handshake
     - every core-domain register, the channels keep classifying

Each reset input passes a two-stage synchronizer in every domain that it
resets and is asserted and released synchronously there.

core_rst_n is first seen by the AXI slave, which stops accepting. The core
domain is reset 16 core cycles after the synchronized core_rst_n falls, so an
access that the slave had already accepted completes with its true response.
The lanes' fclk logic is reset through a synchronizer of its own in each
partition. Core reset clears CTRL (channel enables, HERALD_EN and HERALD_MASK), CFG_VALID,
the epoch (0), the offsets, the release phase and the bin sequence, and sets
CORE_RESET_SEEN. Software must then load every channel's inactive
coefficient buffer and the inactive boundary bank, switch, enable the
channels and recalibrate the offsets before it sets HERALD_EN.

The minimum length of core_rst_n follows from what it must clear.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk cycles
   * - synchronizer in the core domain
     - 2
   * - delay behind an accepted access
     - 16
   * - reset registers at the partitions' pins
     - 2
   * - fclk reset synchronizer (two fclk cycles and one of phase uncertainty)
     - 6
   * - one frame interval, so every lane sees its reset before release
     - 8
   * - margin
     - 6
   * - Total
     - 40

ctl_rst_n alone leaves the channels running and the heralds flowing.

While either domain is in reset, s_axi_awready, s_axi_wready and
s_axi_arready are low. While core reset is active every lane drops its samples
and herald_word is zero. The first access in the cycle after a reset has been
released at the slave is served normally.

Lane start and release phase
----------------------------

A shared 3-bit frame counter in the top counts core cycles from core reset and
is sent to every partition. On every lane restart and under core reset, the
lane's read side holds the lane reset for at least 16 cycles (see Restart).
The write side takes this reset only through its reset
synchronizer on fclk, whose output passes a two-stage synchronizer back into
core_clk. The read side arms, ending the hold, only when its count is done,
the write side has been seen in reset in a cycle of this hold, and the
synchronized write pointer reads zero in a later cycle. A zero that a
resuming write side writes before its reset synchronizer asserts (a pointer
at 15 wraps to 0) therefore does not arm the lane. Once the synchronized
pointer advances, the read side reads beats as they arrive and reports the
counter value at which a frame beat reaches the head of the buffer (ARRIVALk,
FRAME_SEEN bit k).

A lane whose fclk has stopped never reports, so it holds the lock of the
others while it is enabled. When every enabled lane has reported, the top
sets the release phase to the latest arrival plus two, modulo eight. One
cycle covers the synchronizer's uncertainty and one is margin. With no lane
enabled, the phase stays unlocked. Arrivals are compared as signed offsets
from the lowest-numbered enabled channel. Every lane then holds its next
frame beat at the head until the counter equals the release phase, and from
then on reads one beat per cycle, so frame beats leave on that phase on every
lane and after every restart. The frame beat is taken into the read register
at the end of the cycle in which the counter equals the release phase, so the
read register holds it in the next cycle. The phase stays locked until core
reset or RELOCK.

A lane restarts on overflow (see Elastic buffer), underflow
(read side finds it empty, or no new entry while it searches), a frame beat
off the release phase or a missing one (FRAME_ERROR), LANE_RESTART, RELOCK,
its enable being cleared, or a late first entry after the arm. A restart sets
the matching STICKY bit, where the cause has one, clears LANE_UP and disarms
the edge detector.

While the lane is armed and while it searches, the read side counts the core
cycles since the synchronized write pointer last moved. A running fclk moves
it within eight cycles of the arm (eleven if each synchronizer takes an edge
more) and then at least every third cycle, since an entry takes two, also
across trim steps of the ADC that each delay the lane's clock by up to one
core period and come at least one fclk period apart. Such steps restart no
lane, and a searching lane reports the arrival of its frame beat as it comes.
An entry
that arrives only after 14 or more cycles in the armed state may hold beats
captured before a stop, so the lane restarts without a STICKY bit. A searching lane whose synchronized write pointer has
not moved for four cycles restarts as an underflow.

An fclk that stops leaves its last two beats in the capture registers, and
its write side cannot be reset until the clock runs again. The lane's state
when the clock stops decides what follows.

.. list-table:: Stopped fclk
   :header-rows: 1

   * - Lane state at the stop
     - While the clock is stopped
     - STICKY
   * - hold (after any restart or core reset)
     - stays in the hold, since its write side is not seen in reset
     - none from the stop
   * - armed, no entry of the new stream seen
     - stays armed; when the clock runs, its first entry restarts the lane
     - none from the stop
   * - searching, before or after its report
     - restarts four cycles after the last entry and stays in the hold,
       FRAME_SEENk cleared
     - UNDERFLOWk
   * - released (LANE_UPk set)
     - restarts once the buffer is empty and stays in the hold
     - UNDERFLOWk

In every case the lane reports down and gives no result while the clock is
stopped, and no beat captured before the stop reaches the stream. Once the
clock runs, the write side is reset, the reset is seen and the lane arms on
the zero that the reset wrote, so its next report is the arrival that a
restart with a running clock gives. A lock that had formed stays, and the
lane is released at its phase. A stop that the count of its state
recognizes never sets FRAME_ERRORk. A shorter stop is not recognized. The ADC
keeps its frame grid, so the entries after the stop lack the stopped beats
and reach the read side late by the length of the stop. A released lane then
restarts with UNDERFLOWk if one of them misses the cycle in which it is due,
and otherwise with FRAME_ERRORk at its next frame beat, which reaches the
head off the release phase. The lane comes up again by itself, and the lock
stays.

Elastic buffer
--------------

Each lane's buffer holds eight entries. An entry is the beat of a rising fclk
edge and the beat of the falling edge after it, and it is written at the next
rising edge, so a frame beat is always the first beat of an entry. Once the
lane is released, the read side takes one beat into the read register (see
Partition timing) in every core cycle. At the nominal rates the write side and
the read side therefore each move one entry per fclk period, and the number of
unread entries stays where the release left it.

The write side learns how far the read side has got through a two-stage
synchronizer on fclk. It counts an entry as unread from the edge that writes
it until the third rising fclk edge after the core_clk edge at which the
entry's second beat enters the read register. At the nominal rates it counts
about five entries: a beat waits about five core cycles in the buffer (the
write pointer's synchronizer and the wait for the release phase, in the
Emmerich-PNRC specification, section Latency budget), and the read pointer
takes two to three fclk periods to cross back. A lane must therefore gain about three entries on
core_clk before it overflows.

Overflow
  At a rising fclk edge at which the write side counts eight entries unread,
  it raises overflow. It drops the entry of that edge and writes nothing more
  until the lane restarts, so no entry is overwritten before it has been read.
  With the beats numbered from a frame beat, the entry of beats 2j and 2j + 1
  is dropped if the rising edge of beat 2j + 2 comes before the edge at which
  the entry of beats 2j - 16 and 2j - 15 counts as read.

  The read side takes overflow through a two-stage synchronizer on core_clk.
  It restarts the lane in the cycle that begins with the second core_clk edge
  after the fclk edge of the overflow. The beat that entered the read register
  at that edge is the last one delivered. sts_overflow is high in the next
  cycle, and STICKY.OVERFLOW is set.

Restart
  A restart in cycle r (the cycle in which the read side acts on its cause,
  such as the overflow above) holds the lane's write side in reset from the end
  of cycle r to the start of cycle r + 17. The write side leaves reset at the
  second rising fclk edge after that, through its reset synchronizer, and the
  first entry that it writes is the one completed at the third. The new stream
  starts with the first frame beat of the entries written from then on, and
  no earlier beat is delivered.

.. list-table:: Restart hold
   :header-rows: 1

   * - Step
     - core_clk cycles
   * - lane reset register
     - 1
   * - fclk reset synchronizer and pointer reset (three fclk edges)
     - 6
   * - write pointer's synchronizer into core_clk (the write side's reset
       crosses beside it through a synchronizer of its own)
     - 2
   * - margin
     - 7
   * - Total
     - 16

The hold ends only once the read side has also seen the write side in reset
and then the write pointer at zero. With a running fclk both are seen well
within the count, and the hold ends at r + 17 as above. Edges are counted here
for clocks whose edges do not coincide. In silicon a synchronizer can take
one edge more.

Configuration switch
--------------------

A SWITCH request reaches the core domain in cycle a + 2, with cycle a taken
as for CTRL. The switch applies at the bin of the first marker registered in
cycle a + 3 or later, in cycle m. A marker registered in cycle a + 2, as the
request arrives, does not count. The top sends channel k its switch in cycle
max(m + OFFSETk.OFFSET - 11, m + 1). For OFFSETk.OFFSET of 12 or more, this
makes the first sample group whose result can reach that bin's window use
the new epoch. For a smaller offset the switch is sent in cycle m + 1, the
sample groups read from cycle m + 3 on use the new epoch and their results
are classed from cycle m + 12, so results in that bin's window before cycle
m + 12 still use the old epoch. When every channel has switched and the last
result of the old epoch has been classified and counted, EPOCH toggles,
CFG_VALID is set for every channel and SWITCH_BUSY clears.

Partition pnrc_chan
-------------------

The partition's ports are its interface to the top. Every ``cfg_`` input and every
``res_`` and ``sts_`` output is registered next to its pin. The ``res_`` data outputs are
defined only in the cycle in which res_valid is high, and the top reads them
only then.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - fclk
     - in
     - 1
     - lane
     - forwarded lane clock
   * - adc_data
     - in
     - 32
     - fclk, both edges
     - lane data
   * - adc_frame
     - in
     - 1
     - fclk, both edges
     - frame bit
   * - core_clk
     - in
     - 1
     -
     - core clock
   * - core_rst_n
     - in
     - 1
     - core_clk
     - the top's core-domain reset, synchronous to core_clk
   * - cfg_enable
     - in
     - 1
     - core_clk
     - channel enable
   * - cfg_restart
     - in
     - 1
     - core_clk
     - one-cycle lane restart
   * - cfg_frame_count
     - in
     - 3
     - core_clk
     - shared frame counter
   * - cfg_phase
     - in
     - 3
     - core_clk
     - release phase
   * - cfg_phase_valid
     - in
     - 1
     - core_clk
     - release phase locked
   * - cfg_switch
     - in
     - 1
     - core_clk
     - one-cycle epoch switch
   * - cfg_row_write
     - in
     - 1
     - core_clk
     - write a row of the inactive coefficient buffer
   * - cfg_row_addr
     - in
     - 2
     - core_clk
     - row number
   * - cfg_row_data
     - in
     - 64
     - core_clk
     - row data, as in the template store
   * - res_valid
     - out
     - 1
     - core_clk
     - one-cycle result strobe
   * - res_epoch
     - out
     - 1
     - core_clk
     - epoch of the edge's sample group
   * - res_phase
     - out
     - 2
     - core_clk
     - position of the edge sample in its group
   * - res_amplitude
     - out
     - 16
     - core_clk
     - fitted amplitude
   * - res_slope
     - out
     - 16
     - core_clk
     - fitted slope
   * - res_abin
     - out
     - 6
     - core_clk
     - amplitude bin
   * - res_sbin
     - out
     - 5
     - core_clk
     - slope bin
   * - sts_lane_up
     - out
     - 1
     - core_clk
     - lane released
   * - sts_epoch
     - out
     - 1
     - core_clk
     - epoch of the group in the read register
   * - sts_overflow, sts_underflow, sts_frame_error
     - out
     - 1 each
     - core_clk
     - one-cycle event strobes
   * - sts_frame_seen
     - out
     - 1
     - core_clk
     - a frame beat has reached the head since the last restart
   * - sts_frame_phase
     - out
     - 3
     - core_clk
     - counter value at that frame beat's arrival
   * - scan_en, test_mode
     - in
     - 1 each
     - static
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 2 each
     - per chain
     - chain 0 on core_clk, chain 1 on fclk

Partition timing
  cfg_switch high at the pin in cycle p makes the sample group held in the
  read register in cycle p + 2, and every later one, use the new epoch. An
  edge in the group held in the read register in cycle c gives res_valid at
  the pin in cycle c + 7 (``pnrc_pkg::RESULT_DEPTH``), whatever the edge's
  position. The top's class register holds that result in cycle c + 9.
  cfg_row_write writes the buffer that the next switch makes active.
