Runs
====

Each row is one run of the flow or of the sign-off command, at the commit
given. Slack is setup at SS and hold at the worst corner. Figures from a run
before the clock tree use ideal clocks. A record of each run that decided
something is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - pnrc_chan placement at TAPS = 6
     - 0f47388
     - placed
     - +3.2
     - 0
     - -7.4, ideal clocks
     - not routed
     - not run
     - 1,946.9 um2 of cells, 38.9% of the core
   * - pnrc_chan placement at TAPS = 8
     - 5cd27f4
     - placed
     - +7.2
     - 0
     - -7.5, ideal clocks
     - not routed
     - not run
     - 53.6 x 100.98 um die
   * - pnrc_top first placement (runs/pnrc_top_placement.rst)
     - 5039a72
     - placed
     - -405.8
     - -1,726.5
     - +24.0, ideal clocks
     - none at a global route outside the flow
     - not run
     - 408.2 x 102.1 um die, 43.2% outside the partitions
   * - pnrc_chan first route and sign-off (runs/pnrc_chan_routing.rst)
     - 2029bc6
     - GDS, full sign-off
     - +34.6
     - 0
     - +9.5 at FF
     - none
     - 0 router violations, drc and lvs pass
     - 53.6 x 85.1 um die, 52.7%
   * - pnrc_chan sized from its measured growth, full sign-off
       (runs/pnrc_chan_signoff.rst)
     - 8398118
     - GDS, full sign-off
     - +36.5
     - 0
     - +5.8 at FF
     - none
     - 0 router violations, drc and lvs pass
     - 53.6 x 77.5 um die, 58.4%
   * - pnrc_chan with the extended testbench, full sign-off: SIGNOFF PASS
     - b46e80b
     - GDS, full sign-off
     - +36.5
     - 0
     - +5.8 at FF
     - none
     - 0 router violations, drc and lvs pass
     - 53.6 x 77.5 um die, 58.4%
   * - pnrc_top first route and full sign-off (runs/pnrc_top_routing.rst)
     - d8e0fe4
     - merged GDS, full sign-off (FAIL, open items in signoff/pending)
     - -175.5
     - -596, flat at SS
     - +10.0 func at FF; -28.7 in scan on lane pins
     - none at global route
     - 0 router violations in the flow; sign-off 76 markers and 12 M6.W.2
     - 393.1 x 98.3 um die, 51.1% outside the partitions
   * - pnrc_chan with restitched chains, full sign-off: SIGNOFF PASS
       (runs/pnrc_top_signoff.rst)
     - ce94514
     - GDS, full sign-off
     - +35.0
     - 0
     - +9.1 at FF
     - none
     - 0 router violations, drc and lvs pass
     - 53.6 x 77.5 um die, 58.0%
   * - pnrc_top second route, full sign-off (runs/pnrc_top_signoff.rst)
     - 2ea6e2b
     - merged GDS, full sign-off (FAIL)
     - +2.7
     - 0
     - -4.1 func at FF (scan_in[1])
     - none
     - 0 router violations; 1 V4.S.1-2-3
     - 393.1 x 98.3 um die
   * - pnrc_top third route, full sign-off
     - 69ec04e
     - merged GDS, full sign-off (FAIL)
     - -20.1 (scan_in[6])
     - -20.1
     - +10.2 at FF
     - none
     - 8 router markers; drc clean
     - 393.1 x 98.3 um die
   * - pnrc_top fourth route, double-width scan wires, full sign-off
     - a709b20
     - merged GDS, full sign-off (FAIL)
     - -25.4 (scan_out[6])
     - -32.9
     - +10.8 at FF
     - none
     - 0 router markers; drc clean; ctl_clk port skew 90.8 ps over 88.9 ps
     - 393.1 x 98.3 um die
   * - pnrc_top fifth route, spaced scan repeaters, slack and clocks only
     - not committed (a709b20 without the wide wires, spacing for both
       directions)
     - routed, sign-off --only slack,clocks
     - -17.8 (scan_out[6])
     - -17.8
     - +10.7 at FF
     - none
     - not run
     - 393.1 x 98.3 um die
   * - pnrc_top sixth route, spaced input repeaters, full sign-off
     - not committed (the fifth with spacing for inputs only)
     - merged GDS, full sign-off (FAIL)
     - -25.5 (scan_in[6])
     - -33.0
     - +6.8 at FF
     - none
     - drc clean
     - 393.1 x 98.3 um die
   * - pnrc_top seventh route, clock gates at their registers, full sign-off
     - not committed (the sixth with the gates moved)
     - merged GDS, full sign-off (FAIL)
     - -2.3 (scan_in[6])
     - -2.3
     - +9.1 at FF
     - none
     - drc clean; 16 scan-enable pins over the slew limit
     - 393.1 x 98.3 um die
   * - pnrc_top eighth route, partitions clocked 15 ps late, full sign-off
     - not committed (the seventh with partitions balanced at 95 ps)
     - merged GDS, full sign-off (every check but pending rows met)
     - +16.5 (scan_in[6])
     - 0
     - +8.5 at FF
     - none
     - 0 router markers; drc clean
     - 393.1 x 98.3 um die
   * - pnrc_top ninth route, chains ending on reset registers, full sign-off
       with --record
     - 6a3303d
     - merged GDS, full sign-off (FAIL on slew only)
     - +18.2; flat -2.1
     - 0; flat -2.1
     - see record
     - none
     - 0 router markers; drc clean; 14 scan-enable pins over the slew limit
     - 393.1 x 98.3 um die, 49.6% outside the partitions
   * - pnrc_top tenth route, full sign-off with --record: SIGNOFF PASS
       (runs/pnrc_top_signoff.rst)
     - cb3e115
     - merged GDS, full sign-off, flat timing, scan and reset checks
     - +35.0; flat +6.6
     - 0
     - +9.6 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean
     - 393.1 x 98.3 um die, 49.2% outside the partitions
   * - pnrc_top lane capture at the pins, flat at SS, TT and FF
       (runs/pnrc_top_lanes.rst)
     - a59f3c3
     - final, lane check (pass)
     - +100.4, lane setup at SS
     - 0
     - +307.7 at FF, lane hold
     - not run
     - not run
     - 393.1 x 98.3 um die
   * - pnrc_chan function checks with the overflow trials
       (runs/mutants.rst)
     - b59a72a
     - sign-off --only lock,design,bench,coverage,mutants, all passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - pnrc_top function checks with the overflow trials
       (runs/mutants.rst)
     - b59a72a
     - sign-off --only lock,design,bench,coverage,mutants, all passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - make signoff from a clean checkout, both levels: SIGNOFF PASS
       (runs/pnrc_top_closure.rst)
     - e941b9c
     - both levels to GDS, full sign-off of each, every own check
     - pnrc_chan +35.7; pnrc_top +29.9; flat +29.9
     - 0
     - pnrc_chan +9.6, pnrc_top +7.4 at FF; flat +7.3 at FF
     - none
     - 0 router markers; drc and lvs clean at both levels
     - 393.1 x 98.3 um die, 49.4% outside the partitions
   * - pnrc_top sign-off after the handshake fix: gate-level runs fail
       (runs/bench_clock_gates.rst)
     - 54a729e
     - merged GDS, full sign-off; every check but gatesim, power, ir
       passed (levels and record not judged)
     - +78.7; flat +35.6
     - 0
     - +8.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean
     - 393.1 x 98.3 um die, 49.0% outside the partitions
   * - make signoff from a clean checkout: both levels SIGNOFF PASS, stopped
       at the top model's correlation (runs/timing_models.rst)
     - f6b0750
     - both levels to GDS, full sign-off of each, flat, lane, scan and reset
       checks passed
     - pnrc_chan +35.7; pnrc_top +78.7; flat +35.6
     - 0
     - pnrc_chan +9.6, pnrc_top +8.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at both levels
     - 393.1 x 98.3 um die, 49.0% outside the partitions
   * - make signoff from a clean checkout: both levels SIGNOFF PASS, then
       the release runs (runs/release_1.0.rst)
     - e125432
     - both levels to GDS, full sign-off of each with --record, every own
       check, hand-off views
     - pnrc_chan +35.7; pnrc_top +78.7; flat +35.6
     - 0
     - pnrc_chan +9.6, pnrc_top +8.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at both levels
     - 393.1 x 98.3 um die, 49.0% outside the partitions
   * - pnrc_chan, first gated RTL, full sign-off: rtl check stopped on the
       buffer's memory cell, floorplan check failed on a 74.52 um die
       (runs/release_1.1.rst)
     - c0bd801 before the entry registers, working folder
     - routed, full sign-off: rtl, rebuilt and record failed; power
       2.694 mW
     - +39.2
     - 0
     - +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean
     - 60.1% routed in the floorplan check
   * - pnrc_top with the gated SRAM wrappers and release 1.0's partition
       views, in a worktree of its own
     - c0bd801 top sources, release 1.0 partition
     - routed, sign-off --only power: SRAMs' own power 28.40 -> 1.41 mW
     - +93.5 in the flow
     - 0
     - +5.1 in the flow
     - none
     - not run
     - 393.1 x 98.3 um die
   * - both levels with the gated RTL in the working folder
     - dd04a48
     - full sign-off of each: only rebuilt and record (partition), levels
       and record (top) failed; every own check passed
     - pnrc_chan +32.7; pnrc_top +73.7; flat +32.5
     - 0
     - pnrc_chan +10.1, pnrc_top +10.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at both levels
     - 57.6% and 49.0% routed; power 2.631 and 54.193 mW
   * - make signoff from a clean checkout for release 1.1: both levels
       SIGNOFF PASS, then the release runs (runs/release_1.1.rst)
     - 4852cef
     - both levels to GDS, full sign-off of each with --record, every own
       check, hand-off views
     - pnrc_chan +32.7; pnrc_top +73.7; flat +32.5
     - 0
     - pnrc_chan +10.1, pnrc_top +10.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at both levels
     - 393.1 x 98.3 um die, 49.0% outside the partitions; power 2.631 and
       54.193 mW
   * - herald mask ECO, first stage run: the frame stage left to the
       legalizer, spread over 15.2 um (runs/release_1.2.rst)
     - 638becb
     - ECO routed, 0 router violations
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 21 cells added
   * - pnrc_top-mask, first full sign-off: new registers named without the
       escaped brackets, so yosys refused the netlist (a cell and a net of
       one name) and 16 nets lacked parasitics
     - ad3e96a
     - ECO routed, full sign-off: rtl, equiv, structure, frozen, power,
       gatesim and parasitics failed to run
     - +86.2
     - 0
     - +10.5 at FF
     - none
     - 0 router markers; drc and lvs clean
     - 393.1 x 98.3 um die
   * - pnrc_top-mask full sign-off in the working folder: only frozen
       placement (the seven frame buffers, then named under except),
       levels and record failed
     - 8b8b422
     - full sign-off of the partition, the release 1.1 top and the ECO's
       top, power over the full-rate window
     - pnrc_chan +32.7; pnrc_top +73.7; pnrc_top-mask +86.2; flat +32.5
     - 0
     - +10.1, +10.5, +10.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - 21 added, 7 moved; power 4.183, 65.939 and 65.945 mW
   * - make signoff from a clean checkout with the ECO: every level SIGNOFF
       OPEN on the partition's power goal alone
     - 1f62600
     - every level to GDS, full sign-off of the three with --record, every
       own check on the ECO's top, hand-off views, in 26 minutes
     - pnrc_chan +32.7; pnrc_top-mask +86.2; flat +32.5
     - 0
     - pnrc_chan +10.1, pnrc_top-mask +10.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - power 4.183 (goal 3.80, open) and 65.945 mW
   * - make signoff from a clean checkout for release 1.2, with the odd
       lockout case: every level SIGNOFF OPEN on the partition's power goal
       alone (runs/release_1.2.rst)
     - d15657c
     - every level to GDS, full sign-off of the three with --record, every
       own check on the ECO's top, hand-off views, in 24 minutes
     - pnrc_chan +32.7; pnrc_top-mask +86.2; flat +32.5
     - 0
     - pnrc_chan +10.1, pnrc_top-mask +10.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - 21 added, 7 moved; power 4.183 (goal 3.80, open) and 65.945 mW
   * - make signoff from a clean checkout for release 1.2, with the cases
       for the review draws: every level SIGNOFF OPEN on the partition's
       power goal alone (runs/release_1.2.rst)
     - 2f844b3
     - every level to GDS, full sign-off of the three with --record, every
       own check on the ECO's top, hand-off views, in 24 minutes
     - pnrc_chan +32.7; pnrc_top-mask +86.2; flat +32.5
     - 0
     - pnrc_chan +10.1, pnrc_top-mask +10.5 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - 21 added, 7 moved; power 4.183 (goal 3.80, open) and 65.945 mW
   * - pnrc_chan with the new operand, row and feature gates alone, power
       only (working folder, before commit a857f44; runs/release_1.3.rst)
     - a857f44
     - partition to GDS, ``signoff run --only power``
     - +40.8 at routing
     - 0
     - +8.7 at routing
     - none
     - 0 router markers
     - power 3.813 mW (from 4.183)
   * - pnrc_chan with the paired filter as well, power only; lane setup
       27 ps short of release 1.2's table, from repair's port buffers on
       the lane pins
     - a857f44
     - partition to GDS, ``signoff run --only power``
     - +37.1 at routing
     - 0
     - +8.0 at routing
     - none
     - 0 router markers
     - power 3.041 mW, 2,448 registers
   * - pnrc_chan with the tops' openings blocked: 371 and then 350 router
       markers between the pins and the blockages, which wide-metal spacing
       explained, then none
     - 8d84fb7
     - partition to GDS, three runs
     - +36.6 at routing
     - 0
     - +8.3 at routing
     - none
     - 0 router markers in the last
     - 55.0% of the core
   * - make signoff in the working folder: the release 1.1 top failed LVS
       (VDD to VSS through u_chan0 and u_chan1) and DRC (six M5 bends), a
       partition fclk leaf on a top VDD strap's end
     - 00542ec
     - every level to GDS, full sign-off of the partition and the top
     - pnrc_chan +37.1; pnrc_top +71.0
     - 0
     - +8.4, +4.8 at FF
     - none
     - top drc and lvs failed
     - both top DEFs equal release 1.2's
   * - make signoff from a clean checkout: every level SIGNOFF PASS, the
       partition's lane table check failed by 0.3 ps (adc_data[8])
     - e321e3e
     - every level to GDS, full sign-off of the three with --record, every
       own check
     - pnrc_chan +34.1; pnrc_top-mask +87.0
     - 0
     - +4.8, +4.8 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - power 3.053 and 61.43 mW
   * - make signoff from a clean checkout: every level SIGNOFF PASS and
       every own check; the picture then showed the supply columns' blockage
       reaching from strap to strap over most of M5
     - 28fa44d
     - every level to GDS, full sign-off of the three with --record, every
       own check, hand-off views, in 26 minutes
     - pnrc_chan +33.5; pnrc_top-mask +86.7; flat +32.5
     - 0
     - pnrc_chan +7.7, pnrc_top-mask +4.4 at FF; flat +10.2 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - power 3.059 and 61.45 mW
   * - make signoff from a clean checkout for release 1.3, then the release
       runs: every level SIGNOFF PASS, every own check, ``--release`` PASS
       on all three (runs/release_1.3.rst)
     - e1e4bfa
     - every level to GDS, full sign-off of the three with --record, every
       own check, hand-off views, in 36 minutes
     - pnrc_chan +36.6; pnrc_top-mask +85.8; flat +35.7
     - 0
     - pnrc_chan +8.2, pnrc_top-mask +4.9 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - power 3.046 (goal 3.80) and 61.398 mW; both top DEFs equal release
       1.2's
   * - the partition's spare stage on release 1.3's layout, tie nets routed
       in the session that placed the clusters, sites judged by their rows
       alone: 25 shorts and 17 spacing faults against held M2
     - working folder before 6ef3bf2
     - spares placed, tie nets routed with 42 violations
     - +36.6 (start layout)
     - 0
     - +8.2 at FF (start layout)
     - none
     - 42 router markers, every one at a spare
     - 288 spare cells
   * - both levels' spare stages with the M2 site check and the moves after
       a violation, then sign-off of every level in the working folder
     - ac0e9c3
     - spares placed and routed clean (top after 7 moves), full sign-off
       of the four levels
     - pnrc_chan +36.6; pnrc_top-spare +85.8; flat +35.7
     - 0
     - pnrc_chan +8.3, pnrc_top-spare +4.9 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - 288 and 352 spare cells; utilization 55.9% and 49.2%
   * - make signoff from a clean checkout for release 1.4, then the release
       runs (runs/release_1.4.rst)
     - eb01f88
     - every level to GDS, full sign-off of the four with --record, own
       checks, hand-off views, in 35 minutes
     - pnrc_chan +36.6; pnrc_top-spare +85.8; flat +35.7
     - 0
     - pnrc_chan +8.3, pnrc_top-spare +4.9 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - power 3.046 and 61.400 mW; the three start DEFs equal release 1.3's
   * - the exclusion ECO on the spare top, the locked phase taken from its
       buffer tree beside each frame gate, then sign-off of pnrc_top-exclude
     - 1e1cc29
     - spares rewired, the ECO's nets routed clean after one spare was
       replaced, full sign-off (levels and record not yet run)
     - +51.4 (u_frame_phase.locked into u_chan0, release 1.4 +85.8)
     - 0
     - +4.9 at FF
     - none
     - 0 router markers; drc and lvs clean
     - 28 spares used, 67 nets routed again
   * - the same with one spare buffer for the locked phase and the status
       frame error taken from each frame gate
     - working folder before 0e4472b
     - routed clean after two spares were replaced, sign-off --only
       slack,electrical
     - -46.7 (u_frame_phase.locked to herald_word[2] through the frame
       gates' long nets)
     - -119.2
     - +4.9 at FF
     - none
     - slew at SS over 320 ps at rebuffer640/A (334.2) and
       spare_s00_inv1/Y (325.3)
     - 29 spares used, 65 nets of the ECO
   * - two spare buffers for the locked phase, the status frame error into
       an OAI22 beside each decision gate, then sign-off of
       pnrc_top-exclude
     - 0e4472b
     - routed clean after one spare was replaced, full sign-off; gatesim
       failed on test=exclude (unloaded boundary rows, fixed in the bench
       at a260888)
     - +85.8
     - 0
     - +4.9 at FF
     - none
     - 0 router markers; drc and lvs clean
     - 26 spares used, 66 nets routed again; new paths' worst setup +146.4
       at SS, hold +70.4 at FF
   * - make signoff from a clean checkout for release 1.5, then the release
       runs (runs/release_1.5.rst)
     - a260888
     - every level to GDS, full sign-off of the five with --record, own
       checks, hand-off views, in 51 minutes
     - pnrc_chan +36.6; pnrc_top-exclude +85.8; flat +35.7
     - 0
     - pnrc_chan +8.3, pnrc_top-exclude +4.9 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - power 3.046 and 61.405 mW; the start DEFs equal release 1.4's; 26
       spares used, 66 nets, cells 0 added, removed, moved or resized
   * - trial placement of the 1.25 GHz grade, both levels at 800 ps with
       the released settings (runs/release_1.6.rst)
     - 7696698
     - clock stage, estimated wires
     - pnrc_chan +17.8; pnrc_top +30.3 (placed with ideal clocks: +10.7
       and -49.1)
     - 0
     - +9.7 and +10.0 at FF
     - not routed
     - not run
     - partition 296 rows, 54.8% after the clock stage; top 47.3% placed
   * - pnrc_chan-1250 at 289 rows, to GDS, then its sign-off
     - da45234
     - GDS, full sign-off
     - +29.1
     - 0
     - +9.3 at FF
     - none
     - 0 router violations; drc and lvs pass
     - 53.568 x 80.190 um, 55.5% with spares; 3.525 mW; only the record
       check failed (no row yet)
   * - pnrc_top-1250, first route on the grade partition's abstract
     - 7cc1ace and the working tree after it
     - routed, repaired
     - +14.8 (repair stage)
     - 0
     - +10.1
     - none at global route
     - 912 router violations after four rounds, 652 after the repair
       stage: vias dropped onto the partitions' east pins through the
       abstract's obstructions, and two clusters beside them
     - the abstract wrote the partition's routing blockages as
       obstructions
   * - pnrc_top-1250 on the abstract without the partition's blockages
     - da45234
     - GDS, flat timing, lanes
     - flat -53.2 at SS (the released partition's netlist); +23.2 with the
       grade's
     - -12,083.6, then 0
     - flat +10.0 at FF
     - none
     - 0 router violations
     - lane adc1 spread 111.5 ps at SS (two delay cells legalized 33 um
       away in the routing stage)
   * - pnrc_top-1250 with its lane stages held through the routing stage,
       then both grade sign-offs and the grade's own checks
     - bf81b86
     - GDS, full sign-off, own checks
     - pnrc_top-1250 +39.0; flat +28.1
     - 0
     - +10.3 at FF; flat +10.1 at FF
     - none
     - 0 router violations; drc and lvs pass
     - lanes at most 37.6 ps at SS; 51.4% outside the partitions; 69.55
       mW; spare reach missed by 151 registers in the lane rows
   * - make signoff from a clean checkout for release 1.6, then the release
       runs (runs/release_1.6.rst)
     - a2a42b4
     - all seven levels to GDS, full sign-off with --record, own checks of
       both grades, hand-off views of both, in 65 minutes
     - pnrc_chan-1250 +29.1; pnrc_top-1250 +39.0; flat +28.1 at 800 ps
     - 0
     - pnrc_chan-1250 +9.3, pnrc_top-1250 +10.3 at FF; flat +10.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - the 1.125 GHz levels' final DEFs equal release 1.5's; grade power
       3.525 and 69.55 mW, IR 1.22% at worst, 55.5% and 51.4%
   * - the compact derivative's trial at the goal outline with the released
       settings (make GRADE=compact_trial; runs/release_1.7.rst)
     - 6b7cf0a
     - both levels routed, area and path tables by class
     - placed: partition +33.8 (u_fit), top -20.5 (lane inputs)
     - top 131 endpoints placed
     - not run
     - none
     - 0 router violations
     - partition 57.9% with spares, top 52.4% before spares (2,476.4 um2)
   * - the compact top through its fixes, working runs in order
       (runs/release_1.7.rst)
     - not committed
     - routed, flat timing, utilization, one sign-off
     - flat -23.7 to +21.6 as the fixes came in
     - -66.3 at worst
     - flat +18.2 to +27.7 at SS
     - none
     - 0 router violations
     - 52.6% to 51.7%; test_mode slew 2.1 ns at sign-off, then 377 ps
   * - make signoff from a clean checkout for release 1.7, then the release
       runs (runs/release_1.7.rst)
     - 6b7cf0a
     - all nine levels to GDS, full sign-off with --record, own checks of
       every level, hand-off views of the three builds, in 110 minutes
       beside the release runs and CI
     - pnrc_chan-compact +21.9; pnrc_top-compact +13.8; flat +16.1
     - 0
     - pnrc_chan-compact +10.1, pnrc_top-compact +9.6 at FF; flat +9.1 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - the seven released levels' final DEFs equal release 1.6's;
       derivative 3,991.9 and 36,542 um2, 57.9% and 51.7%, 3.09 and
       61.97 mW, IR 0.99% at worst
   * - layouts with the lane arming mend, before its crossing was
       constrained (runs/release_1.8.rst)
     - 08cb263 and eco/lane_arm_rtl.patch
     - the three partitions and the 1.125 GHz and derivative tops routed,
       flat timing
     - partitions as released
     - 0
     - flat hold at SS -63.0 (1.125 GHz top), -90.5 (derivative top), on the
       new synchronizer's first stage
     - none
     - 0 router violations
     - the derivative's top laid out with the new partition's views: 53.8%
       outside the partitions against 52%
   * - the grade's and the derivative's partitions routed against the
       1.125 GHz tops' metal list (runs/release_1.8.rst)
     - 8831c57's flow, with the 1.125 GHz list for the grades' lists
     - routed
     - as released
     - 0
     - as released
     - none
     - 27 and 15 shapes over their own tops' metal (partition_clearance)
     - both pass once routed against their own tops' lists
   * - make signoff from a clean checkout for release 1.8
       (runs/release_1.8.rst)
     - ccd01f8
     - all nine levels to GDS, full sign-off with --record, own checks,
       hand-off, in 6,593 s beside CI
     - pnrc_chan +35.2; pnrc_top-exclude +85.5; flat +35.1
     - 0
     - pnrc_chan +10.0, pnrc_top-exclude +5.6 at FF; flat +10.0 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - the six tops' final DEFs equal their releases'; partitions 55.6%,
       56.3% and 57.4%; 3.04, 3.57 and 3.00 mW
   * - the three partitions with the stop mend on release 1.8's flows
       (runs/release_1.9.rst)
     - afa2d92
     - routed to final, make chan-interface
     - as released
     - 0
     - as released
     - none
     - chan-edges 4, 18 and 2 faults (1.125 GHz, grade, derivative)
     - chan-lanes-check passes, 4 and 23 faults; core_clk against the models
       +2.4, -10.4 and -9.4 ps
   * - the partitions with the routed trim, the grade's root cell and the
       derivative's 20 um fclk leaves (runs/release_1.9.rst)
     - 19d5c09
     - final, make chan-interface, then sign-off's slack and routing
     - partitions pass slack
     - 0
     - pnrc_chan-1250 setup -0.17 at SS on core_rst_n to switch_q
     - none
     - chan-edges passes; sign-off routing 4 M4 and 1 M5 spacing faults to
       the strip blockages at the derivative
     - chan-lanes-check passes, 11 and 1 faults; core_clk +2.4, -8.4 and
       -5.7 ps
   * - the partitions with narrow strip blockages and hold repair that keeps
       the setup margin (runs/release_1.9.rst)
     - 6250420
     - final, make chan-interface, sign-off's slack and routing, top-flat and
       top-lanes at the three grades
     - all pass slack
     - 0
     - flat hold +9.8, +10.1 and +9.1 at FF
     - none
     - sign-off routing passes at all three
     - chan-lanes-check passes, 11 and 2 faults
   * - make signoff from a clean checkout for release 1.9, stopped after the
       partitions on the stale TT model, then resumed in the same folder
       (runs/release_1.9.rst)
     - 4a91acd, resumed at d9fca4a
     - all nine levels to GDS, full sign-off with --record, own checks,
       hand-off (54 files)
     - pnrc_chan +39.1; pnrc_top-exclude +87.3; flat +42.6
     - 0
     - pnrc_chan +9.4, pnrc_top-exclude +10.5; pnrc_top-compact +2.3; flat
       +9.8 at FF
     - none
     - 0 router markers; drc and lvs clean at every level
     - SIGNOFF PASS on all nine; partitions 55.8%, 55.9% and 58.4%; 3.08,
       3.57 and 3.12 mW
