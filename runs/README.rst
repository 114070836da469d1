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
