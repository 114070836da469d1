Lane capture at the top's pins
==============================

The lane targets of the specification hold at the block's pins. The
partition's own table (``make chan-lanes``) measures them at the partition's
pins, so it leaves out the top's port stage and routes. Between an ADC pin
and its partition the top places one port buffer on fclkK and a port buffer
and six delay buffers on every data and frame pin. ``make top-lanes`` times
the routed top with the four partitions flat, from the final netlist and
extraction of each level, in functional mode. Each of SS, TT and FF is timed
in a session of its own, because with several corners loaded the clock
latencies mix.

For every lane the check finds the two capture registers of each of its 33
pins (adcK_data[31:0] and adcK_frame) from the pin, through buffers only, and
requires one register on each fclk edge, both inside u_chanK. Each register
is timed from its pin with fclkK as launch and capture clock. The insertion
runs from the fclkK pin to the register's clock pin and the data delay from
the data pin to D. Both are the means of their early and late values. A lane
passes at a corner when the spread of the difference over its 66 registers
is at most 60 ps, no insertion exceeds 350 ps, setup and hold slack are
positive everywhere, and all 66 registers are timed. The check writes
``build/pnrc_top/lane_table.tsv`` with one row per register and corner.

Results
-------

The figures come from ``make top-lanes`` at commit a59f3c3, on the final
databases of both levels, whose stage hashes match the sources of that
commit. The three sessions took 42 s on two threads. Every lane passes at
every corner.

.. code-block:: text

   lane: adc2 SS fclk2 insertion 112.2 to 135.3 ps, spread 17.2 ps, worst setup 100.4 ps, worst hold 324.4 ps, 66 registers
   lane: pass SS
   lane: adc2 FF fclk2 insertion 62.0 to 76.4 ps, spread 9.6 ps, worst setup 190.9 ps, worst hold 307.7 ps, 66 registers
   lane: pass FF

.. list-table:: Lane capture at the block's pins (limits 60 ps spread, 350 ps
   insertion)
   :header-rows: 1

   * - Lane
     - Corner
     - fclk insertion (ps)
     - Data pin to D (ps)
     - Difference (ps)
     - Spread (ps)
     - Worst setup (ps)
     - Worst hold (ps)
   * - 0
     - SS
     - 110.6 to 133.3
     - 211.3 to 221.1
     - 89.4 to 100.5
     - 11.1
     - 103.6
     - 326.5
   * - 1
     - SS
     - 111.2 to 134.1
     - 211.7 to 223.6
     - 88.7 to 102.0
     - 13.3
     - 101.4
     - 326.7
   * - 2
     - SS
     - 112.2 to 135.3
     - 211.2 to 226.5
     - 86.8 to 104.0
     - 17.2
     - 100.4
     - 324.4
   * - 3
     - SS
     - 110.9 to 133.6
     - 211.2 to 214.2
     - 88.8 to 93.5
     - 4.7
     - 109.9
     - 326.3
   * - 0
     - TT
     - 78.7 to 96.1
     - 146.4 to 153.2
     - 58.7 to 67.3
     - 8.6
     - 159.7
     - 317.2
   * - 1
     - TT
     - 79.1 to 96.6
     - 146.7 to 154.8
     - 58.1 to 68.1
     - 10.0
     - 158.3
     - 317.7
   * - 2
     - TT
     - 79.7 to 97.3
     - 146.4 to 156.6
     - 56.6 to 69.6
     - 13.0
     - 157.5
     - 315.8
   * - 3
     - TT
     - 78.8 to 96.3
     - 146.4 to 148.3
     - 58.1 to 62.5
     - 4.5
     - 164.2
     - 317.1
   * - 0
     - FF
     - 61.2 to 75.5
     - 110.4 to 119.0
     - 42.9 to 49.5
     - 6.7
     - 192.5
     - 308.7
   * - 1
     - FF
     - 61.5 to 75.8
     - 110.6 to 120.2
     - 43.2 to 50.0
     - 6.8
     - 191.6
     - 309.1
   * - 2
     - FF
     - 62.0 to 76.4
     - 110.3 to 121.4
     - 42.1 to 51.7
     - 9.6
     - 190.9
     - 307.7
   * - 3
     - FF
     - 61.3 to 75.6
     - 110.4 to 115.6
     - 42.9 to 46.9
     - 4.0
     - 195.9
     - 308.6

The insertion range holds the early and late values, and the data and
difference ranges hold the means. At the partition's pins (``make
chan-lanes`` at the same commit) the same registers give a spread of 11.0 ps
at SS, 6.6 ps at TT and 2.4 ps at FF, with the difference near zero. The top's six delay buffers move the difference to
about 95 ps at SS, so setup falls from 232.0 ps to 100.4 ps and hold rises
from 245.2 ps to 324.4 ps. That is the trade that the port stage makes for
hold in scan mode. Lane 2 has the widest spread, between adc2_data[0] and
adc2_data[31] at the ends of its pin row.

Failing demonstrations
----------------------

The variables LANE_DELAY_PORT and LANE_DELAY_PS add delay on every edge to
the port buffer of one pin, through an assigned delay on its arc. They serve
only to show the check failing. With 80 ps on adc2_data[17], every corner
fails on the spread of lane 2 alone, and the joined table is not written:

.. code-block:: text

   $ rm -f build/pnrc_top/lane_table.tsv
   $ LANE_DELAY_PORT='adc2_data[17]' LANE_DELAY_PS=80 make top-lanes
   lane: adc2_data[17] delayed by 80.0 ps at lane_stage10505
   lane: adc2 SS fclk2 insertion 112.2 to 135.3 ps, spread 83.3 ps, worst setup 30.1 ps, worst hold 324.4 ps, 66 registers
   lane: FAIL adc2 SS spread 83.3 ps over 60
   lane: adc2 TT fclk2 insertion 79.7 to 97.3 ps, spread 83.7 ps, worst setup 83.0 ps, worst hold 315.8 ps, 66 registers
   lane: FAIL adc2 TT spread 83.7 ps over 60
   lane: adc2 FF fclk2 insertion 62.0 to 76.4 ps, spread 83.9 ps, worst setup 113.9 ps, worst hold 307.7 ps, 66 registers
   lane: FAIL adc2 FF spread 83.9 ps over 60
   make: *** [tools/top.mk:117: build/pnrc_top/lane_table.tsv] Error 1

With 150 ps on adc1_frame at SS alone (``LANE_CORNERS=ss``), lane 1 also
fails setup:

.. code-block:: text

   lane: adc1 SS fclk1 insertion 111.2 to 134.1 ps, spread 154.1 ps, worst setup -46.9 ps, worst hold 326.7 ps, 66 registers
   lane: FAIL adc1 SS spread 154.1 ps over 60
   lane: FAIL adc1 SS setup -46.9 ps not positive

A copy of the script with the timing arcs of adc3_data[5]'s port buffer
disabled shows the check for untimed registers:

.. code-block:: text

   lane: FAIL adc3 SS no max check from adc3_data[5] to u_chan3/u_capture.rise_beat[5]$_DFF_P_/D
   lane: FAIL adc3 SS no max check from adc3_data[5] to u_chan3/u_capture.fall_beat[5]$_DFF_N_/D
   lane: FAIL adc3 SS 64 capture registers timed, not 66

The other unchanged lines are left out of the excerpts above.

Not covered
-----------

The check times functional mode only. Lane pins in scan shift are timed by
the flat timing in scan mode. The partition's part of each path comes from
the layout tool's extraction of the partition (final.spef), while the
partition's own table extracts its DEF again with OpenROAD's rules, so the
two tables do not share parasitics. The routes from the ADC receive strip to
the pins lie outside the block and are not included. No crosstalk delay is
modelled.
