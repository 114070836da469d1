Emmerich-PNRC design review
===========================

The plan was checked against the requirements in two reviews, each working
concrete cases through it. The first covered the architecture and the second
the specification with its floorplan, clocking and reset rules. Each finding
below has a failing case and has been fixed in the plan. Testbench runs are
named by their plusargs. Each covering run names what it showed and whether
it passes, as run at commit f365a6c.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 1
     - Sustained load keeps a pulse in every stage, which leaves no gap for
       a coefficient load. A load that lands 10 cycles after a marker gives
       one pulse the old taps with the new weights and binning. A bank flip
       between the boundary reads of two channels gives one herald two
       banks.
     - high
     - Coefficient sets and boundary banks are double-buffered and switch
       together under a one-bit epoch. The switch is applied at the sample
       time of a bin boundary and the epoch travels with each pulse to the
       classifier.
     - testbench run test=switch: one switch under sustained load at each of 32
       phases after a marker, every result matched against the model
       with one configuration (passes)
   * - 2
     - Bins are 8 cycles apart and a one-photon pulse is followed by a
       four-photon pulse. Leading-edge walk makes the large pulse cross two
       samples early, inside a 32-sample lockout, and it is still above the
       threshold when the lockout ends. The pulse is lost.
     - high
     - The lockout is programmable from 24 to 32 samples (default 28) and
       the rising-crossing rule is kept. The SRAM slots are sized for
       results six cycles apart.
     - testbench run test=workload: 120 bins exactly 8 cycles apart with photon
       numbers alternating 1 and 4 and half a sample of jitter,
       classified_per_kcycle 125 on every channel (passes)
   * - 3
     - A lane whose pointer update falls within about 20 ps of a core edge
       restarts with a latency of L or L + 1 cycles. A one-cycle acceptance
       window then misses the pulses of that channel, and two lanes 40 ps
       apart fail the frame check.
     - high
     - The read side is released on a fixed phase of a frame counter that
       all partitions share, referenced to the frame beats, on either beat
       of an entry and with one cycle of margin. The latency budget was
       recounted with this stage.
     - testbench run test=lanes: lane phases swept across a core edge, the
       release phase checked after each of 1,100 restarts, class codes
       and latency after every 25th (passes)
   * - 4
     - fclk stops with the write pointer at entry 5. After a restart the
       read side starts at 0, sees a fill of five and replays stale or scan
       data, which can give a false hit.
     - high
     - On every restart and under core reset the read side holds the lane
       reset for 16 cycles. It arms only when the count is done, the write
       side's reset, synchronized into core_clk, has been seen during the
       hold, and the synchronized write pointer then reads zero, so a zero
       left by a resuming write side is not taken. The lane searches once
       the pointer advances. An armed lane whose first entry comes only
       after 14 cycles restarts without a STICKY bit, and a searching lane
       whose pointer stays still for four cycles restarts as an underflow,
       so an fclk that stays stopped in the hold, armed, searching or released
       leaves the lane in the hold, reporting down and never seen in reset,
       until its clock runs; the lane then arms on the zero that the reset
       wrote, and no beat captured before the stop enters the stream. The
       edge detector stays disarmed for TAPS + 8 new samples after each
       restart.
     - testbench run test=fclk_stop: fclk2 stopped at each write-pointer value,
       then each reset, channel 2 gives no result and reports down
       (passes); test=fclk_resume, run first in the run of test=fclk_stop,
       at commit bedc381: fclk stopped after the
       write that leaves the pointer at 0 with a frame entry, and at 15, on
       a running lane and before a lock (passes; fails in all four cases
       without the mend, make lane-arm-before), and from commit afa2d92
       after RELOCKs at the entry of the first and second frame beat,
       armed and searching (passes; fails in all four cases without the
       still count, make lane-stop-before)
   * - 5
     - After an odd number of accesses, core_rst_n alone lets the core see
       a new toggle and repeat a bank swap. ctl_rst_n alone starts an access
       to address 0, and a write caught by a reset is answered OKAY without
       taking effect.
     - high
     - Either reset resets the handshake as a unit. After ctl_rst_n the
       slave returns to idle without a response, and an access whose core
       part has started completes in the core domain. Core reset is covered
       by row 18.
     - testbench run test=resets: ctl_rst_n alone at 24 core-cycle offsets of
       an access after odd and even access counts, an access in the
       first cycle after each reset, and ctl_rst_n at each ctl cycle after a
       read-and-clear or a switch after odd and even counts, which found the
       handshake taking the last request again until commit 54a729e (passes)
   * - 6
     - A reset asserted asynchronously reaches thousands of synchronous
       reset inputs without timing. Asserted 50 ps before a herald load, it
       can give a valid herald for the wrong channel or write a row's data
       into row 0.
     - medium
     - Each reset input passes a two-stage synchronizer that asserts and
       releases the domain's reset synchronously, so every reset path is
       timed. The minimum reset lengths include the two synchronizer
       cycles.
     - testbench run test=resets: core_rst_n at each of 16 offsets of an access
       and each of 8 offsets of a herald, with a pulse in every bin so
       that every histogram write offset is met (passes); the early
       sign-off run finds no unconstrained reset path (passes)
   * - 7
     - The kit's views of the 256x128 and 256x64 macros OR new data into
       the row, and the 128x64 view is an empty stub. A count of 1 is
       written back as 2 and stored as 3, and a cleared row keeps its data.
     - medium
     - The project writes a model of each macro with replace-on-write and
       read data valid for one cycle, used for RTL and netlist runs. Read
       data is captured only in the cycle after a read.
     - testbench run test=registers: a row written twice reads back the second;
       test=bins: counts of one bin hit many times (passes on RTL; the
       netlist runs are sign-off's gatesim)
   * - 8
     - Software clears a histogram row by reading it and writing zeros
       about 60 core cycles later. Pulses counted in between are erased.
     - medium
     - A read-and-clear is done in the core domain in two adjacent slots
       under the update interlock. Its outcome against updates is given in
       the Emmerich-PNRC interface, section Where requests meet.
     - testbench run test=workload_clear: read-and-clear of rows in a loop
       under sustained load, counts read plus final contents equal the
       model's (passes)
   * - 9
     - In a strip about 100 um high, a 21.6 um boundary SRAM above a 78 um
       partition leaves 0.4 um for margins, rows and pins. A boundary SRAM
       on top of an 84 um histogram SRAM does not fit at all.
     - high
     - Partitions stand nearly the full core height. Each histogram SRAM
       stands upright beside its partition, and the four boundary SRAMs are
       stacked in one column at the centre with the classifiers and the
       decision.
     - top floorplan and placement runs (runs/pnrc_top_placement.rst) with
       check_placement clean
   * - 10
     - Partitions sized at 58% of the first synthesis reach 66 to 79% once
       scan registers (6 to 10%) and clock tree and repair (8 to 24%) are
       added.
     - high
     - Partitions are sized from the expected placed area and resized from
       the measured placed area of the first full pass before the outline
       is frozen.
     - partition floorplan check (make chan-check, chan-check-final): 55.8%
       placed and 58.4% routed against 58%
   * - 11
     - 66 capture registers of 1.35 um need 89 um in one row, more than a
       partition is wide. With 20 ps of data delay, hold turns negative once
       fclk insertion passes about 280 ps, below the 350 ps limit.
     - medium
     - Two capture rows, rising over falling, in each pin's slot. fclk
       insertion is planned at about 250 ps at SS, with the data paths
       matched to it.
     - lane table of the routed partition (make chan-lanes, at commit
       872f9ae): spread 11.0 ps at SS and 2.4 ps at FF, setup at least
       232.0 ps and hold at least 245.2 ps; fclk insertion 76.9 to 95.9 ps
       at SS, well under 350 ps; the same at the block's pins through the
       top's port stage (make top-lanes, at commit e125432): spread at most
       31.0 ps at SS and 17.1 ps at FF, positive setup and hold, fclk
       insertion 109.4 to 133.2 ps at SS
   * - 12
     - The SRAMs bring their supplies as M4 stripes under an M1 to M4
       obstruction and no planned strap crosses them, so all nine macros
       are unfed. Once fed they are the densest loads on the die.
     - medium
     - Each SRAM gets M5 straps across its stripes, joined through M6 and
       M7 to the M8 and M9 mesh. The bump positions are denser over the
       SRAM columns.
     - sign-off's ir check of the top (runs/pnrc_top_signoff.rst): 1.29%
       on VDD and 1.26% on VSS with the partitions' own power, against 2%,
       after the M8 and M9 mesh was made four times denser
   * - 13
     - At TAPS = 8 the taps use 48 bits of template row 0, which leaves 16
       bits for a threshold that needs 17. Fit sums reach 19 bits, and the
       sample format was not stated.
     - low
     - Samples are offset binary with 128 subtracted at capture. The
       17-bit threshold and the fit shifts move to row 3, and the fit sums
       are shifted and saturated to 16 bits.
     - testbench run test=bins at TAPS = 8: a threshold of 32768 that needs bit
       16 and a full-scale fit that must saturate (passes)
   * - 14
     - For an edge at sample 0 the fit window ends in the edge's own beat,
       so the whole filter depth counts. The first latency table was one
       cycle short.
     - low
     - The table was recounted to 19 cycles with the frame-phase release
       included, which leaves 3 cycles of margin.
     - testbench run test=workload: latency_cycles 19 for the worst edge phase
       and lane, with every lane and phase printed (passes)
   * - 15
     - Nothing tied the lanes' release phase to the ADC frame after a core
       reset. The shared counter restarts at an arbitrary point of the frame
       interval, and a fixed phase can fall up to seven cycles after a
       lane's frame arrival. The lane then waits longer than its buffer
       holds, or its results arrive cycles beyond the latency budget and
       miss their bins.
     - high
     - Frames are 8 beats apart. After each core reset and each RELOCK the
       top derives the common release phase from the latest reported frame
       arrival plus two, before any lane is released. Heralds stay off,
       with HERALD_EN cleared by core reset, until the offsets have been
       recalibrated through DELAYk.
     - testbench runs test=resets and test=lanes: the release phase derived
       after every core reset and RELOCK, heralds held off until
       recalibration (passes)
   * - 16
     - The shadow configuration could be overwritten while a switch was
       pending or old pulses still used it. A boundary write 4 cycles after
       the switch reaches a pulse whose edge came 1 cycle before it, and a
       write issued before the switch can land after it and alter the table
       that goes live.
     - high
     - Boundary writes and template loads are refused with SLVERR from the
       switch request until every channel has switched and the last
       old-epoch result has been classified and counted (SWITCH_BUSY). A
       switch request is refused while a load runs (LOAD_BUSY).
     - testbench runs test=switch and test=registers: boundary writes and loads
       refused while SWITCH_BUSY, a switch refused while LOAD_BUSY, a
       command with LOAD and SWITCH (passes)
   * - 17
     - core_rst_n alone restarted enabled channels on the wrong
       configuration. The epoch returned to 0 while the enables were kept
       and the buffers were half written.
     - high
     - Core reset clears CTRL (channel enables and HERALD_EN) and CFG_VALID
       and sets the epoch to 0. A channel can be enabled only after a
       completed switch has set CFG_VALID again.
     - testbench run test=resets: core reset alone in mid-traffic, enables and
       CFG_VALID cleared, start-up repeated before heralds (passes)
   * - 18
     - A read-and-clear written in cycle c with core reset in cycle c + 1
       cleared the row and was answered with SLVERR, so the counts were lost
       while software was told the access had no effect. The AXI slave
       could also accept accesses for about two core cycles while the core
       behind it was already in reset.
     - high
     - The AXI slave sees core_rst_n first and stops accepting. The core
       domain is reset 16 core cycles after the synchronized core_rst_n, so
       an accepted access completes with its true response. The minimum
       length of core_rst_n is 40 core cycles.
     - testbench run test=resets: core_rst_n of 40 cycles at each cycle offset
       of an access, each access answered with its true response
       (passes)

Release 1.1 review
------------------

The plan for release 1.1, which gates the SRAM clocks and the partition's
part-time registers, was read for faults that the change would bring into the
released design. Four held and were fixed in the plan before the RTL changed.
A suspected fault with falling-edge registers did not hold, since the
buffer's entries are written on the rising edge and the capture rows stay
ungated. The covering runs are those of the release 1.1 record
(runs/release_1.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 19
     - The top's clock stage found SRAM clock pins only on the core_clk net.
       Behind a gate in the wrapper the SRAM's pin is on the gate's output,
       so no SRAM would be taken off the tree or lengthened, and each SRAM
       would be clocked well before the registers around it, which costs the
       histogram read-modify-write, the worst setup path, that offset.
     - high
     - The clock stage finds each SRAM through its gate, places the gate
       beside the SRAM's clock pin, gives the gate the SRAM's own feed and
       lengthens it until the SRAM pin is clocked with the registers around
       it. It stops unless it finds a gate for each of the nine SRAMs.
     - clock stage log: nine SRAM gates for nine SRAMs (seen to fail on the
       release 1.0 layout); make top-flat at SS and FF into and out of every
       SRAM, against release 1.0 (passes)
   * - 20
     - A boundary SRAM's enable is the far partitions' res_valid OR a
       software access, with no register in the top, across about 150 um of
       strip. The gate's setup is checked at its own clock pin, a gate delay
       earlier than the SRAM's, so a path met at the SRAM's pins can fail
       at the gate.
     - medium
     - The slack of each channel's res_valid to its gate's enable is read at
       SS before the gates are kept; if short, the boundary SRAMs stay
       ungated.
     - make top-flat at SS, res_valid of each partition to its boundary
       gate's enable (more than 200 ps, gates kept)
   * - 21
     - The partition's clock stage had no gated-branch balance. Registers
       behind a new gate would be clocked a gate and a buffer later, so gated
       fit results would lose setup into the ungated ``res_`` registers (about
       +36 ps at SS in release 1.0) and the ungated history would lose hold
       into the gated window register.
     - medium
     - The partition's clock stage compares each gate's registers with the
       free registers of their clock, moves a late gate up the tree and
       lengthens an early one.
     - make chan-gating: setup at SS into ``res_`` and hold at FF into the window
       register, against release 1.0 (passes)
   * - 22
     - The window unit's registers include the sample history (delayed and
       delayed_valid), which loads every cycle and is the matched filter's
       input. Gated by the pulse, the filter would see stale samples after
       the first cycle without an edge and miss or invent edges.
     - high
     - Only the window register and the fit's product and result registers
       are gated, each by the valid bit of the stage before it. The history
       and the capture rows stay ungated.
     - the locked testbench's workload and switch runs, in sign-off at both
       levels (pass)

Release 1.2 review
------------------

The plan for release 1.2, the herald mask as an ECO on the routed release
1.1 top, was read for faults in the mask's function, its resets and refused
writes, the ECO's start database, its clocking and its sign-off. The function
held in every case tried: refused writes, each reset alone, RELOCK, all four
channels masked, a write in the cycle in which a word forms, chain 8's
polarity, and the write and mask paths across the strip. Three faults held
and were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 23
     - Only the top's power was windowed. The top adds each partition's
       figure from the partition's own run, taken over the whole workload,
       in which a channel gives a result in 0.52% of cycles against 12.5%
       at the full rate, so a full-rate figure and a before-and-after table
       would mix two windows, and the partition's goal would never be
       judged at the full rate.
     - medium
     - Both levels' sign-off configurations read power over the same
       sustained window, named by the workload's FIGURE lines. The partition
       is measured again with no layout change, and the top takes that
       figure.
     - partition sign-off with the window: 4.18 mW against the goal of
       3.80 mW (missed, listed in signoff/pending); the ECO run's power
       counts each partition at 4.183 mW, its own run's figure; both levels
       tabled before and after in runs/release_1.2.rst
   * - 24
     - The nearest core_clk leaf to the decision is a classifier or
       histogram clock gate's output or an SRAM gate's feed. On a gated leaf
       a CTRL write in an idle cycle is lost, and scan shift does not show
       it, since test_mode opens every gate. On an SRAM feed the register is
       clocked early and its load moves the SRAM's clock.
     - medium
     - The mask registers stand beside the CTRL registers on their ungated
       leaf buffer, and only the four mask nets cross the strip to the
       decision.
     - ECO log: each mask register on clknet_leaf_2_clock_tap_3_output from
       a BUFx12f, the leaf of channel_enable[0]; make top-flat on the ECO's
       top: skew 40.8 ps and hold +10.1 ps at FF, as in release 1.1; equiv,
       rtl and gatesim of pnrc_top-mask (pass); test=mask writes the mask
       with every channel idle and no memory access (pass)
   * - 25
     - The signed-off release 1.1 top is the repair stage's output. An ECO
       that starts from the routed database drops that repair, one frozen
       against the routed layout but edited on the final one counts the
       repair's cells against its goals, and one that writes over the final
       layout loses release 1.1.
     - low
     - The ECO and its [frozen] start are the release 1.1 final layout; the
       ECO is a stage of its own writing to build/pnrc_top_mask.
     - a clean make signoff rebuilds both top layouts; frozen in
       pnrc_top-mask: cells_moved 7, exactly the frame stage named under
       except, cells_removed 0

Release 1.3 review
------------------

The plan for release 1.3, the partition implemented again for power under
the frozen tops, was read for faults in the views that each step reads, the
partition's abstract, the clock and lane budgets, the locked window and the
goals. The locked window does not collide with the same [power] keys in the
project's configurations, since sign-off accepts an included key that is set
again to the same value. Three faults held and were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 26
     - One folder of partition views fed the tops' layout stages, the
       hand-off top models and constraints, and the models' correlation. A
       new partition there lays both tops out again, and pointing the folder
       at release 1.2's views ships a top model with the old partition's
       lane and core_clk arcs, up to 10 ps off, against 5 ps of model margin.
     - high
     - The tops' layout stages, their physical reads and the tops' sign-off
       LEF take release 1.2's abstract and models from views/release_1.2.
       Sign-off timing, flat timing, lanes, clocks, hand-off models and
       constraints, correlation and power read the routed partition's own.
     - clean make signoff at e1e4bfa: both tops' final DEFs equal release
       1.2's (SHA-256 3394ec37... and 90e45293...); make top-correlation
       and chan-correlation on the ECO's top with the new partition: the
       top's models within 3.7 ps and the partition's within 0.4 ps of flat
       timing (pass)
   * - 27
     - An abstract blocked whole on M1 to M5 fails the tops' macros check,
       which wants the LEF that the layout was made with. The real exposure
       is where a top enters a partition: its wires on the pin layer in the
       edge strips and its mesh vias on the supply pins, where a new
       partition wire would short a frozen top wire and show only in merged
       DRC and LVS.
     - high
     - The tops keep release 1.2's abstract for layout and sign-off, and the
       hand-off abstract is the new partition's own with the same pins and
       size. The partition's route stage blocks the pin layer's edge strips
       outside each pin's track, the columns beside the supply pins and
       every shape that either top has drawn over a partition.
     - clean make signoff at e1e4bfa: DRC and LVS of both merged tops clean;
       make chan-interface: pins, pin order and size equal release 1.2's
       abstract (pass), and the check fails on a copy with adc_data[0]
       moved one track; no partition metal within least spacing of the
       tops' 991 shapes (pass); a first layout without the blockages failed
       the top's LVS (an fclk leaf on a top VDD strap's end)
   * - 28
     - A 10 ps insertion rule bounds neither lane spread, a difference between
       bits, nor hold at the frozen port stages. A rebuilt fclk tree that
       skews bit 31 against bit 0 by 23 ps passes the partition's own 60 ps
       check and fails make top-lanes at SS on lane 2.
     - medium
     - The lane's port buffers, capture rows and fclk tree stay out of the
       power changes. At the partition's pins each lane's spread and capture
       slacks stay within 5 ps of release 1.2's table, and fclk arrives no
       later at FF.
     - make chan-lanes-check at e1e4bfa: lane slacks within 3.9 ps of release
       1.2's table at every corner, spread 3.2, 3.1 and 6.7 ps, latest fclk
       at FF 61.4 against 62.6 ps (pass; it failed by 0.3 ps at e321e3e);
       make top-lanes at SS, TT and FF: worst spread 37.0 ps, every capture
       register positive; flat hold at FF +10.1 ps in func and scan

Release 1.4 review
------------------

The plan for release 1.4, spare cells in each level's signed-off layout,
was worked through the released flow, its own checks and the margins of
release 1.3. Five faults held and were fixed in the plan. Utilization with
the spares, power and IR, equivalence, gate-level simulation, the four-state
reset check, the tie cell's model and the fill taken out and put back were
found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 29
     - Routing the new tie nets on a finished layout moves neighbouring nets
       and clock wires, which the frozen clock_tree item does not see, while
       the lane check has 1.1 ps of its 5 ps left and hold at FF 4.9 ps at
       the top.
     - high
     - Only the tie nets are routed, with every start net held as special
       wiring and their wiring spliced into the start DEF; nets_rerouted is
       a goal at each level; the partition's clusters stay 1 um off the
       fclk tree and the lane wires.
     - clean make signoff at eb01f88: nets_rerouted 36 and 44, the tie
       nets alone; make spare-wiring: 15,301 and 18,726 start nets identical
       (fails on a wire moved one track); make chan-lanes-check and
       top-lanes pass with release 1.3's figures; hold at FF +8.3 ps
       (partition), +4.9 ps (top), flat +10.1 ps
   * - 30
     - The spare registers are scan registers on no chain, so the chain
       extraction stops and the scan shift cannot start, and the partition's
       final check reports each as a fault.
     - high
     - The chain extraction, the partition's final check and the
       constraints read-back read the committed spare lists and pass a
       listed spare only with D, SI, SE and CLK on its cluster's tie net and
       QN open.
     - each check on the spare layouts (pass, chains 1,835 and 613 per
       partition, 1,426 and 247 at the top); each fails on a copy with one
       spare's SE moved to scan_en, and on a list with one row removed
   * - 31
     - clock_tree in [frozen] counts an added flop, so the spare registers
       fail frozen at both levels.
     - medium
     - except = ["spare_*"] with its reason; clock_tree still covers every
       start cell, place and sink, and the wiring comparison covers the
       tree's wires.
     - frozen at pnrc_chan and pnrc_top-spare: 9 of 9 items pass; cells
       added 288 and 352, moved 0, removed 0
   * - 32
     - The top's histogram engines and ctl_clk registers sit in placement
       regions that take no outside cell, so a legalized cluster lands
       outside them and leaves west-end registers 20 um or more from one.
     - medium
     - The stage picks and checks free sites itself, runs no legalizer over
       start cells, and adds the control unit's clusters to the control
       group.
     - checks/spare_spread.py on both final layouts: the partition passes
       (farthest core_clk register 9.8 um), and fails with one cluster taken
       out; the top has a cluster in every unit's area, and the control
       clusters in its group, but 204 registers in the lane rows under the
       partitions stay over 20 um (listed miss); check_placement and
       sign-off's placement pass at both levels
   * - 33
     - RVT spare registers are timed by sign-off but not by the flow's
       timing sessions or the equivalence run, and without hold buffers a
       later fix that makes a short path cannot be mended in metal.
     - medium
     - Spare registers are SDFHx1_ASAP7_75t_L, combinational spares come
       from the LVT and RVT libraries that the flow reads, and each cluster
       has two HB1 hold buffers.
     - the spare lists hold only cells of the flow's libraries; flat timing
       at SS, TT and FF in func and scan mode and the models' correlation
       pass with the spares in

Release 1.5 review
------------------

The plan for release 1.5, the lane-fault exclusion made in metal alone on
the spare top, was worked through the released RTL, the spare stage and its
records, the frozen table and the slip timing. Four faults held and were
fixed in the plan. Setup and hold on the register-to-herald paths, the
spares within reach of the mask registers and the decision gates, the
frozen table with no register added, overflow and underflow, LANE_RESTART
and CHAN_EN, the resets, a clear in the cycle of an event, the scan chains
and equivalence were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 34
     - RELOCK clears the release phase in the cycle in which it restarts
       the lanes, and a running lane then checks its frame beat against
       phase 0, so STICKY.FRAME_ERROR is set on every lane in two of eight
       cases. With the exclusion every channel would stay out of the choice
       after a RELOCK.
     - high
     - The sticky set term and the exclusion's frame-error term are gated
       by the locked phase, which the 16-cycle hold keeps low past the
       pulse; the spurious bit is listed as an erratum of releases 1.0 to
       1.4, with its cause in the partition.
     - test=exclude, RELOCK at each of the eight frame-counter values with
       release phases 5 and 6: STICKY clean, the first herald after
       HERALD_EN sets hit; make relock-erratum on release 1.4's sources
       reads STICKY 0x0F00; the fault without the gating fails test=exclude
   * - 35
     - A gained beat just after a frame beat gives a result in its class
       register two cycles after the frame error is raised, and its herald
       is decided before STICKY holds the error.
     - medium
     - The status register's frame error, gated like STICKY's term, joins
       each channel's exclusion; the specification derives the earliest
       slipped herald against the first excluded one at every position.
     - test=exclude, a lost and a gained beat at each frame position with
       edges at samples 0 to 3 and the window last in its bin: no slipped
       result chosen; the fault without the status term fails it (herald
       8c2007 chooses lane 3 at a gained beat at position 1)
   * - 36
     - The spare stage checked M2 access above input pins only, so a spare's
       output can lie under held M2, and a metal-only change has no other
       way round it.
     - medium
     - Each candidate's output and used inputs are checked against the held
       M2 as the spare stage checks inputs, the nearest passing spare of
       the same cell is taken, and a spare that the router cannot reach is
       replaced by the next.
     - the scan over all 352 top spares on pnrc_top-spare: 12 outputs and
       no input under held M2 (build/pnrc_top_exclude/pin_access.tsv); the
       ECO passes over them, replaces spare_c03_nand1 after a router
       violation beside it, and routes clean; sign-off DRC and LVS pass
   * - 37
     - Marking used spares in the spare top's committed list breaks that
       level's own list check, and the spread check fails a used spare.
     - low
     - pnrc_top-exclude has its own list with the used spares marked
       (flow/pnrc_top/exclude_spares.tsv), read by its scan, constraints
       and list checks; the spare top's list and checks stay.
     - make spare-lists and make exclude-lists in the same make signoff;
       the exclusion's list check fails on a layout copy with an unlisted
       spare rewired

Release 1.6 review
------------------

The plan for release 1.6, a second speed grade at 1.25 GHz beside the
released design, was checked by recomputing the grade's budgets from release
1.5's records, its constraints, the hand-off models and the grade's limits,
and by working the testbench and scan through the grade's periods. Three
faults held and were fixed in the plan, and a fourth was a derivation that
the plan lacked. Each level's setup gap at 800 ps, lane capture, the
crossings and their bounds at 800 ps, the 2:1 handshake, the SRAM paths
(thin but positive estimates), hold with the port registers on the ordinary
tree, power, IR, latency (22 cycles is 17.6 ns), the testbench at
+period_ns=0.8 and scan at 5 ns were found sound. The covering runs are
those of the release 1.6 run record.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 38
     - The plan counted the herald's 413 ps and the marker's 373 ps from the
       core_clk pin and put the top's port registers on a short branch.
       Port budgets count from the mean arrival at the registers, and
       release 1.5's herald path from the pin is 570.8 ps at SS and passes.
       A branch about 158 ps shorter gives a core_clk skew near 210 ps
       against 100, port registers about 150 ps from the mean where the
       clock check allows 40 ps, about -100 ps on the phase-lock path into
       the herald register, herald_word hold at FF near zero and the marker
       about +20 ps.
     - high
     - Both budgets count beyond the mean arrival at the registers. The
       port registers stay on the ordinary tree within 40 ps of the mean,
       with no short branch.
     - sign-off of pnrc_top-1250: port registers at most 12.0 ps from the
       mean at SS, setup +39.0 ps, hold +10.3 ps; make top-flat: herald
       +206.2 / +60.4 ps and marker +66.9 / +117.3 ps (setup / hold) at
       SS, +312.0 / +25.8 and +226.8 / +50.4 ps at FF, core_clk skew 60.7,
       49.6 and 44.2 ps at SS, TT and FF
   * - 39
     - The grade's partition was held to the released 4,151 um2 outline, at
       55.9% with spares against the 58% target. That left 81 um2, about
       220 scan registers' worth, for upsizing, hold buffers at FF,
       retiming registers and spares, where the same RTL at 888.9 ps had
       already filled the outline to 58.4% before the clock gates of release
       1.1.
     - medium
     - The grade's partition is sized at 58% from its first placement at
       800 ps, at most 4,400 um2, which the fixed top outline holds with the
       top's cells at 52%. The top keeps its die, core and pins.
     - the partition size table of the specification, from the trial at
       800 ps (289 rows, 53.568 x 80.190 um); utilization of pnrc_chan-1250
       and pnrc_top-1250, 55.5% and 51.4%; die_area at sign-off 4,295.6 and
       38,636 um2
   * - 40
     - The interface lets frame beats reach the pins 1.5 core cycles
       (1.33 ns) apart. Read in cycles at 800 ps that is 1.20 ns, so a board
       built to the released 1.33 ns no longer fits, and the locked
       testbench draws lane delays up to 1.3 ns (1.625 cycles), outside the
       interface's own rule.
     - medium
     - The grade keeps 1.33 ns (1.67 cycles). The specification derives the
       release phase and the buffer fill again, which hold with the margins
       of the 1.125 GHz grade while the lanes' writes stay less than 2 core
       cycles apart.
     - a testbench run at +period_ns=0.8 with the frame beats 1.33 ns apart
       at the pins, added without changing a locked run: test=lane_skew,
       eight orders of the lanes, release two counts after the latest
       arrival, passes at both grade levels; every run at +period_ns=0.8
       with the random lane delays passes, the exclusion run after the
       grade's bench fix for a lane on a quarter point of the period
   * - 41
     - The grade's limits raise the requirements' SRAM power for IR analysis
       (3 and 6 mW per macro) to 3.34 and 6.67 mW without a written reason.
     - low
     - Kept. The stated figures belong to the 1.125 GHz access rate and SRAM
       power scales with it, which is the conservative side for power and
       IR. The specification gives the derivation.
     - IR and power of pnrc_top-1250 with 3.34 and 6.67 mW per macro
       (0.99% on VDD, 1.22% on VSS; 69.55 mW at TT)

Release 1.7 review
------------------

The plan for release 1.7, a compact derivative of the 1.125 GHz block in a
smaller 4:1 outline, was checked by recomputing its outline, goals, channels,
lane rows, spare share and reach, clock, IR, power and latency from release
1.5's and 1.6's records, the floorplan scripts and the derivative's limits.
Five faults held and were fixed in the plan. The outline table's arithmetic,
the columns of partitions and SRAMs (370.9 um in a 380.16 um core), the
boundary SRAM stack with its halo (89.84 um in a 93.42 um core), the shorter
clock trunk, the supply bumps, IR and power were found sound. The covering
runs are those of the release 1.7 run record.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 42
     - The plan let an RTL patch spend 3 cycles of latency, counted from the
       workload's 19. With the lanes 1.33 ns apart the earliest lane waits
       4 + D to 5 + D cycles (D = 1.56 at 888.9 ps) and release 1.6 measured
       20 cycles, so a patch adding 3 cycles passes the workload at 22 and
       fails the bound at 23, with no skewed-lane run in the derivative's
       bench to see it.
     - medium
     - An RTL patch may add at most one cycle, and the derivative's bench
       runs test=lane_skew at 888.9 ps against the 22-cycle bound. The
       derivative made no RTL patch.
     - test=lane_skew in pnrc_top-compact's sign-off at 888.9 ps: passes on the
       RTL and on the synthesized and final netlists from three random
       starts and from all ones, worst latency 20 cycles against 22
   * - 43
     - Spare clusters in the lane rows under the partitions, with the lane
       stages free to be legalized in routing, put the 60 ps lane spread at
       risk. Each lane stage is a column of delay cells under its pin with
       1.24 um gaps, every lane net crosses the rows above, and in release
       1.6 a lane stage moved 33 um took adc1 to 111.5 ps.
     - medium
     - The lane rows under each partition hold only the lane stages, which
       stay on their sites from placement on. No other cell and no cluster
       is placed there.
     - make top-lane-rows at placement and on the final layout of
       pnrc_top-compact: 928 lane stage cells, taps and fill only, each
       stage cell within 0.135 um of its pin (it fails on pnrc_top-exclude,
       2,123 other cells); make top-lanes: spread 4.3, 3.4 and 7.1 ps at
       SS, TT and FF
   * - 44
     - With clusters in the lane rows, each 53.568 um strip needs two
       clusters to bring every register within 20 um, about 30 clusters and
       480 cells, over the spare check's 3% once the top's repeaters are cut.
     - low
     - Falls with finding 43: no register stands in the lane rows.
     - make compact-checks (spare spread): the top has 31 clusters, 496
       cells, 2.76% of its standard cells, every register within 17.5 um;
       the partition 18 clusters, 2.12%, every core_clk register within
       9.0 um, with 47 cells of its three lowest clusters within 1 um of the
       fclk tree (listed in signoff/pending)
   * - 45
     - The plan placed the trial at 348 rows with 269-row partitions, an
       outline that already fails both die goals, and put the top's budget
       at 2,380 um2 where 346 rows leave 0.52 x 19,547 - 7,764.8 = 2,400 um2.
       The 952-site partition makes 3,991.9 um2 at 268 rows, not 4,000.
     - low
     - The trial is placed at the goal outline, 346 rows with 268-row
       partitions, and the cuts are stated there.
     - the trial's utilization in the release 1.7 run record (57.9% and
       52.4% before spares); die_area at sign-off 3,991.9 and 36,542 um2;
       utilization 57.9% and 51.7%
   * - 46
     - CI rose from 28 to 38 minutes with the 1.25 GHz grade, and a third
       partition flow, equivalence run and early checks would raise it
       again.
     - low
     - CI lays out only the main partition, runs the early checks on the
       other partitions' synthesized netlists and the benches side by side.
     - CI on a clean clone at commit 6b7cf0a: 1,868 s on four shared cores beside the clean sign-off run (release 1.6: 2,274 s), over the 20 minutes aimed at
