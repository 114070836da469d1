First routed pnrc_chan
======================

These runs took the partition at TAPS = 8 from its synthesized netlist to a
routed, filled GDS with ``make chan-final chan-gds chan-views chan-lanes``, and
ran the full sign-off with ``make chan-signoff`` (out folder
build/signoff-chan-full). Timing figures are sign-off's, from extracted
parasitics with 5% OCV, unless a row says otherwise. The picture of the last
run is pnrc_chan_final.png.

Outline and power grid
----------------------

The width is set by the lane's 34 pin slots (34 x 1.512 um, rounded to 8
sites), and the height by the expected placed area at 58%. The expected area
is the synthesized cells (1,944.4 um2) plus their scan twins (198.3 um2), grown
by 15% for the trees and repair.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - expected placed area
     - 2,464.1 um2
   * - core
     - 51.408 x 82.890 um (307 rows)
   * - die
     - 53.568 x 85.050 um
   * - cells at the end (no fill or taps)
     - 14,140, 2,218.2 um2
   * - utilization (cells and taps over the core)
     - 50.9% placed, 52.7% routed

The trees, the port buffers and repair grew the placed scan netlist by about 5%,
not by the planned 15%, so the routed partition stands 5.3 points under the
target. At the measured area the core would be 279 rows high for 58%.

The M4 straps were of the least width, midway between two rails, because a
0.12 um strap drawn by pdngen made it drop the rail vias to M5 within about
0.6 um of the strap (PDN-0178 and PDN-0179, "Unable to repair all channels",
also with the strap over a rail of its own net). The straps are now 0.12 um
wide and lie over a VSS and a VDD rail every 40 rows, added after pdngen, so
that the rails' own stacked vias join them to M5. check_power_grid finds all
shapes connected, and sign-off's grid check passes.

Clock trees
-----------

Both trees were built with BUFx12f (LVT) and clock wires estimated on M5.
core_clk has 85 buffers over 2,107 registers, four or five levels deep, and
fclk 19 over 613, three levels deep.

.. list-table:: Mean clock arrival at the registers (sign-off)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Plan at SS
   * - core_clk
     - 127 ps
     - 93 ps
     - 75 ps
     - about 250 ps
   * - fclk
     - 86 ps
     - 63 ps
     - 51 ps
     - about 250 ps, limit 350

Both trees are shorter than planned. No delay was added to reach the plan,
since the top balances against the latency that the partition's models give.

Lane capture
------------

The first sign-off run failed hold in scan mode on all 33 rising capture
registers, by up to 33 ps at SS:

.. code-block:: text

   hold/scan/SS fail -0.033022 ns (at least 0), adc_data[9] to u_capture.rise_beat[9]$_DFF_P_/D;
   33 of 5438 endpoints miss, by 1.037 ns in all

In shift the lane pins count from the mean fclk arrival with no hold margin,
and the capture rows are clocked about 20 ps after that mean. Each lane pin
now drives its two capture registers through one HB4xp67 delay cell in its own
slot above the keep-out, kept from repair. The same run also failed
port_buffers on 38 ports (the lane pins, four cfg pins that met an AND gate,
and scan_out[1]), which buffer_ports in the placement stage mended.

.. list-table:: Lane table (make chan-lanes, extracted, 66 registers)
   :header-rows: 1

   * - Corner
     - fclk insertion
     - data pin to register
     - spread of the difference
     - worst setup
     - worst hold
   * - SS
     - 74 to 92 ps
     - 71 to 75 ps
     - 6.4 ps
     - 230.5 ps
     - 246.5 ps
   * - FF
     - 42 to 54 ps
     - 37 to 42 ps
     - 1.9 ps
     - 255.6 ps
     - 263.8 ps

Insertion ranges hold the early and late derates. The difference of data
delay and insertion is centred within 12 ps of zero at both corners.

The table's script was also run on two bad inputs. On a copy of the final
DEF with u_capture.rise_beat[5] moved 69 um north it stopped with exit 1,
because the register's open D and clock wires gave a SPEF that the timer
refused (STA-1670). On a copy with a second HB4xp67, routed, in the path of
adc_data[5] it failed at its own limit:

.. code-block:: text

   lane: slow insertion 73.7 to 92.1 ps, spread 72.6 ps, worst setup 150.2 ps, worst hold 246.5 ps, 66 registers
   lane: fast insertion 42.4 to 53.5 ps, spread 36.5 ps, worst setup 215.6 ps, worst hold 263.8 ps, 66 registers
   lane: FAIL slow spread 72.6 ps over 60

Routing
-------

Global routing on M2 to M5 ended with no overflow (6 tracks on 5 gcell edges
after the first routes), and the tightest area reached 84%. Detailed routing
ended with 0 violations and check_wiring with 0 faults. check_antennas finds
nothing, since the kit's technology LEF has no antenna rules.

The routed repair read three ends under the 10 ps hold margin. Its first
version padded every end near the margin and put in 234 hold cells, which
touched 468 nets. With -hold_missed_only it puts in 4 cells and reroutes 8
nets, again with 0 violations.

.. list-table:: Timing of the last run (sign-off, worst over both modes)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - +34.6 ps
     - 0
     - +30.0 ps
   * - TT
     - +112.3 ps
     - 0
     - +17.3 ps
   * - FF
     - +143.1 ps
     - 0
     - +9.5 ps

Clock skew at the registers was 10 ps, port skew 2.5 ps and the largest
clock slew 26 ps. The flow's own extraction at the end of the routed repair
read +28.3 ps of setup and +10.2 ps of hold over both corners.

Stage run times of the last run were about 5 s for the floorplan, 4 s each
for global placement and placement repair, 10 s for the trees and their
repair, 8 s for routing, 5 s for the routed repair, 10 s for the GDS, 10 s for
the three timing models and 70 s for the lane table. The full sign-off took
about 15 minutes, most of it in the testbench runs.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pnrc_chan (not signed off): 20 passed; failed: bench, coverage, mutants,
   gatesim, power, ir; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

Placement, grid, routing, drc (0 markers beyond the stock ones), lvs, equiv,
rtl, crossings, slack, electrical, clocks, constrained, sdc and exceptions
passed. Every failure is the top's workload run, which fails on the RTL as on
the synthesized and the final netlist. The testbench changed between the two
last runs, and so did the message:

.. code-block:: text

   BENCH FAIL cycle 36968: histogram 0 row 44 lane 5 read 18, expected 19 to 19
   BENCH FAIL cycle 25042: DELAY0.SEEN clear after the calibration pulse

Because the netlists fail as the RTL does, the layout is not the cause. Power
and the drop analysis need that run's activity and were not measured.

Not run by this record: the scan shift simulation through both chains, the
four-state reset simulation, and flat timing with the top.
