Emmerich-PNRC integration notes
===============================

Emmerich-PNRC is delivered as a hard block in the ASAP7 kit, 393.12 um wide
and 98.28 um high, to be placed 16 times on the controller chip. Each copy
sits between the ADC receive strip to the south and the switch driver to the
north, which abuts it. The block uses M1 to M7 for signals, and M8 and M9
carry its power mesh. The derivation of the outline is given in the
Emmerich-PNRC specification, section Floorplan. Positions below are in um
from the lower left corner of the die, as the routed database places them.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Placement
   * - south
     - fclk0 to fclk3, adc0_data[31:0] to adc3_data[31:0], adc0_frame to
       adc3_frame
     - 136
     - M5
     - each lane under its partition, lanes 0 to 3 from west to east in the
       ADC's lane order
   * - south
     - scan_in[7:0], scan_out[7:0]
     - 16
     - M5
     - four beside each lane, just east of its partition
   * - north
     - core_clk, core_rst_n, pump_marker, herald_word[23:0]
     - 27
     - M5
     - over the centre column, core_clk at the middle of the edge
   * - west
     - ctl_clk, ctl_rst_n, the AXI4-Lite slave (120 pins)
     - 122
     - M4
     - along the edge, next to the register file
   * - west
     - scan_en, test_mode, scan_in[9:8], scan_out[9:8]
     - 6
     - M4
     - at the south end of the edge
   * - east
     - none
     - 0
     -
     -
   * - top face
     - VDD, VSS
     - 2
     - M9
     - the straps of the M9 mesh across the die

Each lane has 34 pins on M5 at a pitch of 1.488 and 1.536 um in turn. From
west to east they are adc_data[0] to adc_data[15], fclk, adc_data[16] to
adc_data[31] and adc_frame. The clock pin thus lies near the middle of its
lane and feeds a symmetric local tree. Inside the block, every lane pin
passes the same port buffer, and every data and frame pin the same chain of
six buffers behind it, before it reaches its partition.

.. list-table:: Lane pin positions (pin centres)
   :header-rows: 1

   * - Lane
     - Partition
     - adc_data[0] at x
     - fclk at x
     - adc_frame at x
   * - 0
     - u_chan0
     - 28.188
     - 52.380
     - 78.108
   * - 1
     - u_chan1
     - 109.836
     - 134.028
     - 159.756
   * - 2
     - u_chan2
     - 230.796
     - 254.988
     - 280.716
   * - 3
     - u_chan3
     - 312.444
     - 336.636
     - 362.364

The north pins lie between x = 211.932 and 226.908, over the boundary SRAM
column, with core_clk at x = 219.42. The AXI pins, ctl_clk and ctl_rst_n lie
on the west edge between y = 9.708 and 96.828, and the test pins between
y = 5.388 and 8.988. The scan pins of partition k lie on M5 at the south
edge, 1.5 um east of the partition and 0.576 um apart, in the order
scan_out[2k+1], scan_out[2k], scan_in[2k+1], scan_in[2k] from west to east
(x = 81.420 to 83.148 for u_chan0, 163.068 to 164.796 for u_chan1, 284.028
to 285.756 for u_chan2 and 365.676 to 367.404 for u_chan3).

Because the ADC trims the clock of each lane as a whole, the routing from the
ADC receive strip to these pins must keep the bits of one lane matched to its
fclk. The data valid window of 300 ps either side of each fclk edge applies
at the block's pins. The frame beats of the four lanes must reach the pins
within the lane-to-lane skew given in the Emmerich-PNRC interface, section
Lane format (1.33 ns, which is 1.5 core cycles at 1.125 GHz). A larger skew
is not supported.

.. list-table:: Pin timing budgets
   :header-rows: 1

   * - Pins
     - Clock
     - Budget at the pin
   * - adc*_data, adc*_frame
     - fclkk, both edges
     - valid from 300 ps before to 300 ps after each edge
   * - pump_marker
     - core_clk
     - input delay 400 ps
   * - herald_word[23:0]
     - core_clk
     - output delay 360 ps
   * - s_axi_*
     - ctl_clk
     - input and output delay 890 ps

The switch driver abuts the north edge, where herald_word leaves from its
registers beside the boundary column. Its 360 ps of output delay is the part
of the cycle that the switch driver takes behind the pins. Every port delay
counts from the mean clock arrival at the block's own registers, not from
the clock pin (see Clocks below).

Lane capture
------------

The lane targets hold at the block's pins. Within a lane, the spread of the
data pin-to-register delay less the fclk insertion, over its 33 bits and both
capture rows, is at most 60 ps at each corner, fclk insertion is at most 350
ps, and every capture register has positive setup and hold slack under the
window of 300 ps either side of each edge. The lane table (pnrc_top_lanes.tsv)
gives each of the 264 capture registers at SS, TT and FF: the port, the
register, the fclk insertion from the fclkk pin, the data delay from the
port, their difference and both slacks. It comes from flat timing of the
routed block, with each level's final netlist and extraction, one corner a
session (make top-lanes).

.. list-table:: Lane capture at the block's pins (make top-lanes on the ECO's top, commit e1e4bfa)
   :header-rows: 1

   * - Lane
     - Corner
     - fclk insertion (ps)
     - Spread (ps)
     - Worst setup (ps)
     - Worst hold (ps)
   * - 0
     - SS
     - 113.8 to 148.0
     - 33.8
     - 87.4
     - 311.1
   * - 0
     - TT
     - 82.6 to 107.6
     - 24.1
     - 148.6
     - 305.2
   * - 0
     - FF
     - 64.6 to 85.5
     - 22.3
     - 184.4
     - 297.2
   * - 1
     - SS
     - 113.5 to 147.8
     - 22.4
     - 98.2
     - 311.7
   * - 1
     - TT
     - 82.5 to 107.5
     - 16.2
     - 156.5
     - 305.5
   * - 1
     - FF
     - 64.5 to 85.4
     - 16.6
     - 190.7
     - 297.4
   * - 2
     - SS
     - 113.5 to 147.7
     - 37.0
     - 85.6
     - 310.9
   * - 2
     - TT
     - 82.4 to 107.4
     - 26.0
     - 147.6
     - 305.1
   * - 2
     - FF
     - 64.5 to 85.3
     - 23.5
     - 183.8
     - 297.1
   * - 3
     - SS
     - 113.3 to 147.6
     - 13.3
     - 110.2
     - 311.0
   * - 3
     - TT
     - 82.3 to 107.3
     - 9.9
     - 165.0
     - 305.2
   * - 3
     - FF
     - 64.4 to 85.3
     - 12.2
     - 196.8
     - 297.2

The data reaches its registers about 86 ps after the clock at SS and 41 ps
after it at FF (the mean difference over the lane table), because the six
buffers behind each data pin cover the partition's hold at its pins in scan
mode, so the window leaves more hold than setup.

Power
-----

The block's power is sign-off's analysis of the final netlists with their
extraction, in functional mode at TT (0.7 V, 25 C), on the activity of the
testbench's sustained workload at 1.125 GHz, read over its full-rate window:
1,888 cycles in which every channel gives one result every 8 cycles and no
bus access takes place. The controller's 16 copies draw 16 times the top's
figure, about 1.06 W at the full rate.

.. list-table:: Power at TT at the full rate (sign-off, pnrc_top-mask, commit e1e4bfa)
   :header-rows: 1

   * - Part
     - Power
   * - pnrc_top with its four partitions and nine SRAMs
     - 61.40 mW
   * - stated SRAM power (3 mW for each 128x64 and 256x64 SRAM, 6 mW for each
       256x128)
     - 39.00 mW
   * - SRAMs' own Liberty power
     - 5.94 mW
   * - four partitions, 3.05 mW each
     - 12.18 mW
   * - the top's own cells, of which its clock tree 2.43 mW
     - 4.28 mW

In one partition at the full rate, registers draw 1.52 mW, the clock tree
0.63 mW and combinational logic 0.90 mW, with 0.015 mW of leakage, against
the partition's goal of 3.80 mW. Release 1.2's partition drew 4.18 mW over
the same window. The SRAM share adds the stated power to each SRAM's own
Liberty power, so it is pessimistic by that Liberty power if the stated
figure already holds it.

Every SRAM and the partition's buffer entries, window, fit, operand and row
registers are clocked only in cycles in which they load, so the figure
follows the activity. Over the workload's whole run, which is mostly configuration, the
same layouts drew 54.19 mW at the top and 2.63 mW a partition (release 1.1,
commit 4852cef). Release 1.0 (commit e125432), without the clock gates, drew
88.26 mW over that whole run.

Power feed
----------

The block is fed through an M8 and M9 mesh over the whole die, 1.6 um straps
of each rail every 5.4 um on M8 and every 5.376 um on M9, joined down to the
top's M5 to M7 straps and to the partitions' M5 supply pins. The grid is
planned for supply bumps of 16 um on a 50 um pitch on each rail, in two rows
at y = 24.14 and y = 74.14, 50 um apart about the middle of the strip. VDD
bumps stand at x = 17.5 + 50n (n = 0 to 7) and VSS bumps 25 um east of them
(x = 42.5 to 342.5), 16 positions for VDD and 14 for VSS. Each of the five
SRAM columns (the four histogram columns and the centre column) gets one more
position of each rail at the column's centre, VDD at y = 36.64 and VSS at
y = 61.64, because the SRAMs are the densest loads. The static IR analysis
feeds each bump at nine points on its net's M9 straps under the pad, so a
chip bump plan that differs from these positions needs a new analysis.

.. list-table:: Static IR drop (sign-off, typical corner, full-rate window, commit e1e4bfa)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share of the 3% limit
   * - top, with the partitions' power
     - 0.94%
     - 0.89%
     - 2%
   * - inside a partition, fed at its M5 pins
     - 0.49%
     - 0.42%
     - 1%

The drops of the two levels add, so the worst cell sees at most 1.43% of
the supply. Each partition is analysed at its own run's power over the same
window. For each SRAM the sign-off command adds the power stated for this
analysis (3 mW for a 128x64 or 256x64 SRAM, 6 mW for a 256x128) to the SRAM's
own Liberty power in the window, about 0.51 mW for a boundary SRAM, 0.94 mW
for a histogram SRAM and 0.13 mW for the template store, so the SRAMs are
analysed at about 3.51, 3.13 and 6.94 mW (128x64, 256x64 and 256x128). The
top's figure is therefore pessimistic by that Liberty power. A figure with
the stated power alone was not computed.

Clocks
------

.. list-table:: Clocks at the pins
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - core_clk
     - 1.125 GHz
     - from the chip PLL
   * - ctl_clk
     - 562.5 MHz
     - synchronous to core_clk, rising edges aligned at the pins
   * - fclk0 to fclk3
     - 562.5 MHz, both edges used
     - forwarded with ADC lane k, half the core_clk frequency with a fixed
       and unknown phase, asynchronous to the other clocks

The ADC sampling clock and the chip PLL must come from one reference,
because the elastic buffers absorb phase but not a difference in frequency.
The block balances ctl_clk to core_clk at its handshake registers and
expects aligned edges at its pins. Any offset between the two pins at chip
level is counted in the chip's timing with the block's timing model. The
core_clk insertion of the block is held under 595 ps so that it balances
with its neighbours. In scan shift every clock pin, the four fclk included,
is driven at 200 MHz by the chip's test controller.

.. list-table:: Clock insertion from the pin (the ECO's top, commit e1e4bfa)
   :header-rows: 1

   * - Quantity
     - SS
     - TT
     - FF
     - Run
   * - core_clk at every register of the top and the partitions
     - 295.0 to 349.2
     - 212.6 to 260.3
     - 167.0 to 211.2
     - make top-flat
   * - core_clk skew over those registers (limit 100 ps)
     - 54.2
     - 47.7
     - 44.1
     - make top-flat
   * - core_clk, mean at the top's port registers
     - 295.5
     - 219.9
     - 178.4
     - sign-off of pnrc_top-mask
   * - ctl_clk, mean at its port registers
     - 328.0
     - 242.3
     - 195.2
     - sign-off of pnrc_top-mask
   * - fclk at the capture registers, all four lanes (limit 350 ps)
     - 113.3 to 148.0
     - 82.3 to 107.6
     - 64.4 to 85.5
     - make top-lanes

The figures are in ps. The neighbours balance to the core_clk range above.
ctl_clk is balanced to core_clk at the handshake registers, so its port
registers are clocked somewhat later than core_clk's. Each lane's own fclk
insertion is in the lane table.

Reset sequencing
----------------

core_rst_n and ctl_rst_n are asserted asynchronously and are synchronized
inside the block. The clocks must therefore run while a reset is asserted for
it to take effect. Each reset must be held for at least its minimum length,
which the Emmerich-PNRC interface, section Resets, derives. At power-up both
resets are asserted together with core_clk and ctl_clk running and are
released in either order. The lanes may start before or after the release.
A lane without fclk reports down and comes up once its clock runs.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it
   * - core_rst_n
     - 40 core_clk cycles (35.6 ns)
     - resets every core_clk register of the top and the partitions, every
       running lane and the handshake; clears the channel enables,
       HERALD_EN, CFG_VALID, the epoch and the offsets; keeps the SRAM
       contents, the coefficient buffers and the ctl-domain registers
   * - ctl_rst_n
     - 8 ctl_clk cycles (14.2 ns)
     - resets the AXI slave, the ctl-domain registers and the handshake; the
       channels keep classifying and the heralds keep flowing

While either domain is in reset the AXI slave holds its ready outputs low,
and while core reset is active every lane drops its samples and herald_word
is zero. An access that the slave has accepted when core_rst_n is asserted
completes with its true response before the core domain is reset. Under
ctl_rst_n the slave gives no response, and the access takes effect once or
not at all (the Emmerich-PNRC interface, section Where requests meet). After
core_rst_n the software start-up sequence must be run again.

Software start-up
-----------------

pump_marker must be running before step 4, because the configuration switch
takes effect at a bin boundary. After a core reset EPOCH is 0, so the
inactive boundary bank is bank 1.

.. list-table:: Start-up sequence
   :header-rows: 1

   * - Step
     - Action
     - Registers
     - Done when
   * - 1
     - load the template store
     - for each row, STAGE0 and STAGE1, MEM_ADDR with TARGET 8, MEM_OP = 2
     - each MEM_OP write is answered OKAY
   * - 2
     - load the channels
     - for each channel, LOAD_SEL with SET and CHANNEL, COMMAND.LOAD
     - STATUS.LOAD_BUSY is clear
   * - 3
     - write the inactive boundary bank
     - for each channel and amplitude bin, STAGE0 and STAGE1, MEM_ADDR with
       TARGET k and ROW[6] = 1, MEM_OP = 2
     - each MEM_OP write is answered OKAY
   * - 4
     - switch the configuration
     - COMMAND.SWITCH
     - STATUS.SWITCH_BUSY is clear and STATUS.CFG_VALID is 0xF
   * - 5
     - enable the channels
     - CTRL.CHAN_EN = 0xF, HERALD_EN clear
     - write answered OKAY
   * - 6
     - wait for the lanes
     - STATUS
     - PHASE_LOCKED is set and LANE_UP is 0xF
   * - 7
     - calibrate the offsets
     - one pulse on each channel, then DELAYk and OFFSETk for each channel
     - OFFSETk.OFFSET = DELAY, or DELAY - 1 with WIDE set
   * - 8
     - enable the heralds
     - CTRL.HERALD_EN
     - write answered OKAY

Online recalibration repeats steps 1 to 4 while the heralds stay enabled,
with the inactive bank given by the opposite of STATUS.EPOCH. The offsets
can only be written while HERALD_EN is clear. A new offset applies at once to
the bins already open, so HERALD_EN is set again only after the wait that the
Emmerich-PNRC interface gives in section Registers, OFFSETk. Before a RELOCK,
software clears HERALD_EN and afterwards repeats steps 6 to 8, because the
release phase and with it the channel delays can change.

To take a source out of the multiplexing choice while its switch path is
recalibrated or has failed, software sets its bit in CTRL.HERALD_MASK and
writes CHAN_EN and HERALD_EN with their current values in the same word. The
channel keeps classifying and counting, and its class code stays in every
herald word, but it never sets hit and is never chosen. The write is accepted
while HERALD_EN is set. The first herald word that uses the new mask is
driven two core cycles before s_axi_bvalid rises for the write (the
Emmerich-PNRC interface, section CTRL). A RELOCK and a control reset keep the
mask, and a core reset clears it. A chip that writes zeros to the unused CTRL bits, as
for the release 1.1 block, sees no change.

From release 1.5 a lane fault takes its channel out of the choice in the
same way until software clears it. Any of STICKY.OVERFLOW[k], UNDERFLOW[k]
and FRAME_ERROR[k] excludes channel k, and the channel rejoins once all
three are clear (the Emmerich-PNRC interface, section STICKY). Software
therefore clears STICKY after it has handled a lane fault, by writing ones to the channel's
three bits, and once after bring-up, before step 8, if anything set a lane
bit while the lanes came up. CTRL does not show the exclusion, and STICKY
does. RELOCK, LANE_RESTART and a control reset leave STICKY, and a restart
by software sets no lane bit, so a recalibration by RELOCK excludes no
channel. In releases 1.0 to 1.4 a RELOCK under traffic could set
FRAME_ERROR on running lanes (the Emmerich-PNRC specification, section
Erratum of releases 1.0 to 1.4), so software of those releases should
clear STICKY after a RELOCK before it reads it.

Scan
----

Mux-D scan registers are stitched into ten chains, each on one clock. In
scan shift scan_en and test_mode are held high, every clock gate is open,
and every clock pin, the four fclk included, runs at 200 MHz from the chip's
test controller. A chain's input is sampled on its clock's rising edge, except
that the fclk chains start on falling-edge capture registers. Every chain but
the top's core_clk chain inverts, because the kit's scan register has only an
inverted output.

.. list-table:: Scan chains (traced from the ECO's netlists, commit e1e4bfa)
   :header-rows: 1

   * - Chain
     - Pins
     - Clock
     - Registers
     - Inverts
   * - partition k's core chain (k = 0 to 3)
     - scan_in[2k], scan_out[2k]
     - core_clk
     - 1835
     - yes
   * - partition k's lane chain
     - scan_in[2k+1], scan_out[2k+1]
     - fclkk
     - 613
     - yes
   * - the top's core chain
     - scan_in[8], scan_out[8]
     - core_clk
     - 1426, the four mask registers of release 1.2 included
     - no
   * - the top's control chain
     - scan_in[9], scan_out[9]
     - ctl_clk
     - 247
     - yes

A simulation of the routed netlists shifts a pattern through all ten chains
at once for 3,734 cycles at 200 MHz and checks each chain's length and
inversion (make checks).

Estimates
---------

Two kinds of figure rest on an estimate. Every path into or out of an SRAM
is timed with the SRAM's single typical view, derated by 10% at every
corner, so its slack is an estimate. In the hierarchical sign-off of the top, the partitions are
timed through their abstracts and timing models; flat timing of both levels'
netlists and extractions (make top-flat) times the same paths through the
partitions' own cells and passes at SS, TT and FF. The IR figure uses the
stated SRAM power on top of the Liberty power, as given above.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
later change to the logic can be made in metal alone. Every spare is named
``spare_<cluster>_<role>``, is dont_touch, and has each input tied low
through its own cluster's tie cells. Its outputs are open. A spare register
has D, SI, SE and CLK tied low, loads no clock tree and is on no scan
chain, so the chain lengths are those of release 1.3.

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - Role
     - Cell
     - Inputs on
   * - reg0, reg1
     - SDFHx1_ASAP7_75t_L
     - low0
   * - inv0, inv1
     - INVx1_ASAP7_75t_R
     - low0
   * - nand0, nand1
     - NAND2x1_ASAP7_75t_R
     - low0
   * - buf
     - BUFx4_ASAP7_75t_R
     - low0
   * - nor0, nor1
     - NOR2x1_ASAP7_75t_R
     - low1
   * - aoi
     - AOI22x1_ASAP7_75t_R
     - low1
   * - oai
     - OAI22x1_ASAP7_75t_R
     - low1
   * - xor
     - XOR2x1_ASAP7_75t_R
     - low1
   * - hold0, hold1
     - HB1xp67_ASAP7_75t_R
     - low1
   * - tie0, tie1
     - TIELOx1_ASAP7_75t_R, driving ``spare_<cluster>_low0`` and
       ``spare_<cluster>_low1``
     - none

Each tie net has 15 or 16 loads. The constraints set no fanout limit and
the tie cell's Liberty model gives no capacitance limit, so 16 loads is the
project's own bound. The spare registers are the design's own LVT scan
register, which every timing session of the flow reads.

The partition has 18 clusters on a grid of three columns and six rows above
the lane band (the capture rows, the keep-out above them, the lane delay row
and one row more). No cluster stands within 1 um of a wire of the fclk tree
or of a lane net, and every core_clk register lies within 15 um of a
cluster. The top has one cluster among the registers of each unit (the AXI
slave and register file, in the control region, the template loader, each
classifier, each histogram engine, the time-bin tracker and the decision)
and ten more that cover the other registers. Registers in the lane rows
under the partitions have no cluster within 20 um, because the held M2
wiring there leaves no site for a cluster's scan registers (see the record
of release 1.4).

``make handoff`` lists each level's spares in pnrc_chan_spares.tsv and
pnrc_top_spares.tsv, written from the final layouts by flow/spare_list.py:
instance, cell, cluster, place (lower-left corner, um), orientation, and the
net of each input. From release 1.5 the top's list is that of the
exclusion top, with two more columns: the net of each connected output and
use (spare or used). The same lists are committed as flow/pnrc_chan/spares.tsv
and flow/pnrc_top/spares.tsv (flow/pnrc_top/exclude_spares.tsv for the
exclusion top), and the scan chain extraction, the
partition's final check and the constraints read-back pass an unchained or
unclocked register only if it is listed there and tied low as listed.

Later changes in metal alone
----------------------------

A change made in metal alone keeps every cell of the base layers where it
is and rewires spares. The layers that such a change may draw differ by
level:

.. list-table:: Layers open to a metal-only change
   :header-rows: 1

   * - Level
     - Layers
     - Kept out of
   * - pnrc_chan
     - M1 to M5 (V1 to V4)
     - the tops' openings: each edge strip on that edge's pin layer outside
       the pins' tracks, the columns beside the supply pins, and every shape
       that a top has drawn over a partition (flow/pnrc_chan/top_metal.tsv)
   * - pnrc_top
     - M1 to M7 (V1 to V6)
     - the partitions (M1 to M5 over them), M8 and M9, which carry the
       supply mesh

A spare gate is used by taking the inputs that the change needs off their
tie net and onto the new nets. Inputs that stay unused stay on the tie net.
A spare register is used by moving CLK from its tie net to a leaf net of
its clock tree near the cluster, whose buffer is not behind a clock gate
unless the register belongs to that gated group, and by joining it to its
domain's scan chain at the nearest link, as the herald mask ECO did. A
change that makes a short path is mended with the cluster's hold buffers.
The changed level keeps a spare list of its own, in which each used spare
is marked used with the nets of its pins, and its scan, constraints and list
checks read that list. The base level's list and checks stay as they are.

The sign-off configuration of such a change holds a [frozen] table against
the released layout with keep = ["base_layers", "pins", "pin_order",
"outline"], and for the top layers = ["M8", "V8", "M9"]. Equivalence is
proved against the changed RTL synthesized again, and the lane checks (make
chan-lanes-check, make top-lanes), flat timing at SS, TT and FF, the scan
shift through the new chain lengths and the four-state reset check judge
the result as they judge a release.

Release 1.5 is such a change on the spare top (pnrc_top-exclude). It uses
26 of the top's 352 spares in eight clusters (flow/pnrc_top/exclude_spares.tsv,
marked used) and routes 66 nets again. Its merged GDS against the spare
top's, layer by layer (make exclude-gds), differs only in these layers,
which are the masks of the revision:

.. list-table:: Masks of the release 1.5 revision
   :header-rows: 1

   * - Layers
     - GDS layer numbers
   * - M2, M3, M4, M5, M6 and M7
     - 20, 30, 40, 50, 60 and 70
   * - V1, V2, V3, V4, V5 and V6
     - 21, 25, 35, 45, 55 and 65

Every layer below M1, M1 itself, and M8, V8 and M9 are equal.

Hand-off views
--------------

``make handoff`` gathers the views in build/handoff, together with a
manifest of them. The top's views come from the exclusion top
(build/pnrc_top_exclude), which is the released design. The partition's are
those of the partition with its spares, which has the same pins, pin order
and size as the abstract that the tops were laid out with.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Corners or modes
     - Make target
   * - GDS, with the partitions merged (the SRAMs are abstract cells)
     - pnrc_top.gds
     - one
     - exclude-layout
   * - LEF abstract of the top
     - pnrc_top.lef
     - one
     - exclude-handoff-views
   * - Liberty timing model of the top
     - pnrc_top_ss.lib, pnrc_top_tt.lib, pnrc_top_ff.lib
     - SS, TT and FF, each written in a session of its own
     - exclude-handoff-views
   * - LEF abstract of the partition
     - pnrc_chan.lef
     - one
     - chan-views
   * - Liberty timing model of the partition
     - pnrc_chan_ss.lib, pnrc_chan_tt.lib, pnrc_chan_ff.lib
     - SS, TT and FF, each written in a session of its own
     - chan-views
   * - Verilog netlist, after routing
     - pnrc_top.v and pnrc_chan.v
     - one
     - exclude-final, chan-final
   * - SPEF
     - pnrc_top.spef and pnrc_chan.spef
     - one, extracted with the kit's rules and the platform's via
       resistances, as sign-off extracts
     - exclude-layout, chan-final
   * - SDC
     - pnrc_top_func.sdc and pnrc_top_scan.sdc
     - func and scan, one file each
     - exclude-handoff-views
   * - per-lane table at the top's pins
     - pnrc_top_lanes.tsv
     - every capture register at SS, TT and FF
     - exclude-layout
   * - list of each level's spare cells, the top's with the used spares
       marked
     - pnrc_top_spares.tsv and pnrc_chan_spares.tsv
     - one
     - exclude-lists, spare-lists
   * - manifest
     - MANIFEST.tsv
     - one
     - handoff

The timing models time the top through the partitions' own models, so they
leave out paths inside a partition.

Both tops were laid out with release 1.2's partition abstract and timing
models, which stand in views/release_1.2 and are not handed off. Only the
steps that build or redraw the tops' layouts read them. Everything that is
judged or handed off reads the routed partition's own views:

.. list-table:: Partition views by consumer
   :header-rows: 1

   * - Consumer
     - Partition views read
   * - the tops' layout stages from floorplan to repair, the herald mask
       ECO, the tops' extraction, pictures, bump and utilization checks
     - release 1.2's abstract and SS and FF models (views/release_1.2)
   * - the tops' sign-off
     - release 1.2's abstract as the partition's LEF, since the layouts were
       made with it; the routed partition's SS, TT and FF models, GDS and
       sign-off report
   * - flat timing, lane capture at the block's pins (make top-flat,
       make top-lanes), the core_clk insertion and skew, the scan shift and
       reset checks
     - the routed partition's final netlist and extraction
   * - the hand-off top models and constraints, and their correlation with
       flat timing
     - the routed partition's SS, TT and FF models
   * - the merged GDS of each top
     - release 1.2's abstract to read the top's DEF, and the routed
       partition's GDS
   * - the hand-off partition views
     - the routed partition's abstract and models (views/)

Each SDC file holds the constraints of one mode as a timing session read
them on the final top, with the partitions by their models and the SS, TT
and FF corners loaded. It sources no file and reads no environment
variable. Every clock is propagated. The port delays count from the mean
clock arrival, which the file gives as a reference pin on the top's
register nearest that mean at all three corners, so the files apply to the
final netlist (pnrc_top.v) and not to the timing model. scan_en and
test_mode are held by case analysis, at 0 in func and at 1 in scan. The
driving cell is named without its library, so that a session that holds
one corner alone finds it.

Before a file is handed off, it is read back in a fresh session on
pnrc_top.v with the partitions' slow models. The file is refused if it
sources a file or reads the environment, if reading it gives any warning or
error (a query that matches nothing included), if an endpoint is left
unconstrained or a register unclocked, or if the constraints, written out
again, do not give back the file line for line.

MANIFEST.tsv is generated by ``make handoff`` and says so in its first
line. It names each file with the make target that built its source, the
commit of the checkout (marked -dirty where the checkout had changes), the
size in bytes and the SHA-256. Files of an earlier set that the current one
no longer holds are removed from the folder.

Against flat timing on the same pins, at SS and FF and under the same
constraints, the partition's model is within 0.4 ps on every port group
and the top's within 3.7 ps (make chan-correlation and make
top-correlation on the ECO's top with the release 1.3 partition, commit
e1e4bfa). The models are not on the safe side
everywhere, so a chip that times the block through its model must keep 5 ps
of margin on every path through it, which both correlation checks hold. The
largest difference is hold at the top's AXI and scan inputs, where a driver
into the model's lumped pin capacitance is slower than into the extracted
net, so that the model shows more hold slack than flat timing.

1.25 GHz speed grade
--------------------

Emmerich-PNRC is also delivered in a 1.25 GHz grade for a 5.0 GS/s ADC. It
has the function, registers and software sequence of the 1.125 GHz block,
and it drops into the same slot. The die, the pins with their shapes, edges,
positions and order, the routing layers, the M8 and M9 mesh and the bump
positions are those given above. Only the layout inside differs. Its
partitions are 80.190 um high, 2.7 um more than the 1.125 GHz grade's, and
stand at the same x, so each lane's pins stay where they are. The
Emmerich-PNRC specification, section Speed grades (release 1.6), derives
the grade's sizes and budgets.

.. list-table:: Clocks at the pins by grade
   :header-rows: 1

   * - Clock
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - core_clk
     - 1.125 GHz
     - 1.25 GHz
   * - ctl_clk
     - 562.5 MHz
     - 625 MHz
   * - fclk0 to fclk3, both edges used
     - 562.5 MHz
     - 625 MHz
   * - every clock pin in scan shift
     - 200 MHz
     - 200 MHz

The clocks are related as in the 1.125 GHz grade. ctl_clk is synchronous
to core_clk with rising edges aligned at the pins, and each fclk runs at
exactly half the core_clk frequency with a fixed and unknown phase. The
limits on core_clk insertion (595 ps), core_clk skew (100 ps), fclk
insertion (350 ps) and lane spread (60 ps) are unchanged. The minimum reset
lengths stay 40 core_clk cycles and 8 ctl_clk cycles, which are 32.0 ns and
12.8 ns in this grade.

.. list-table:: Clock insertion of the 1.25 GHz grade
   :header-rows: 1

   * - Quantity
     - Measured at SS, TT and FF
   * - core_clk at every register of the top and the partitions, SS, TT
       and FF
     - 332.6 to 393.3, 241.1 to 290.6 and 190.7 to 234.9 ps
   * - core_clk skew over those registers (limit 100 ps)
     - 60.7, 49.6 and 44.2 ps
   * - core_clk and ctl_clk, mean at the port registers
     - core_clk 333.8, 248.8 and 202.2 ps; ctl_clk 368.7, 274.3 and
       221.9 ps
   * - fclk at the capture registers, all four lanes (limit 350 ps)
     - 113.4 to 149.6, 82.0 to 108.5 and 64.4 to 85.9 ps

The budgets at the pins are the same in both grades, because they belong to
the neighbours. Each counts from the mean clock arrival at the block's own
registers, and the grade keeps its port registers within 40 ps of that mean.
The shorter cycle is taken from the block's own share.

.. list-table:: Pin timing budgets by grade
   :header-rows: 1

   * - Pins
     - Clock
     - Budget at the pin, both grades
     - Left inside, 1.125 GHz
     - Left inside, 1.25 GHz
   * - adc*_data, adc*_frame
     - fclkk, both edges
     - valid from 300 ps before to 300 ps after each edge
     - 300 ps either side less the register's setup or hold
     - 300 ps either side less the register's setup or hold
   * - pump_marker
     - core_clk
     - input delay 400 ps
     - 461.9 ps
     - 373 ps
   * - herald_word[23:0]
     - core_clk
     - output delay 360 ps
     - 501.9 ps
     - 413 ps
   * - s_axi_*
     - ctl_clk
     - input and output delay 890 ps
     - 860.8 ps
     - 683 ps

The frame beats of the four lanes must reach the pins within 1.33 ns of each
other in both grades, which is 1.67 core cycles at 1.25 GHz. A larger skew
is not supported.

At the full rate the grade's power goal is 75.5 mW a block, the same energy
per cycle as the 1.125 GHz grade, or about 1.21 W for the controller's 16
copies. The IR analysis takes the SRAMs' stated power scaled to the faster
access rate, 3.34 mW for a 128x64 or 256x64 SRAM and 6.67 mW for a 256x128.
The grade measures 69.55 mW at TT over the sustained window, and a static
IR drop of 0.99% on VDD and 1.22% on VSS at the top, with 0.51% and 0.43%
inside the partition.

``make handoff`` builds the views of both grades in build/handoff. The
grade's files carry _1250 in their names; the macros inside keep the names
pnrc_top and pnrc_chan. The grade's set holds the same views as the 1.125 GHz set, taken from
pnrc_top-1250 and pnrc_chan-1250, and its SDC files carry the grade's
periods. The grade's top was laid out with release 1.6's abstract and
models of the grade's partition, which stand in views/release_1.6_1250 and
are not handed off. As for the 1.125 GHz tops, only the steps that build or
redraw the top's layout and its sign-off's LEF read them, and everything
judged or handed off reads the routed partition's own views. None reads
views/release_1.2. A partition of one grade does not fit the
other grade's slots, and the two grades' timing models must not be mixed.

.. list-table:: Hand-off views of the 1.25 GHz grade
   :header-rows: 1

   * - View
     - File in build/handoff
   * - GDS, with the partitions merged
     - pnrc_top_1250.gds
   * - LEF abstract and Liberty models (SS, TT, FF) of the top
     - pnrc_top_1250.lef, pnrc_top_1250_ss.lib, pnrc_top_1250_tt.lib,
       pnrc_top_1250_ff.lib
   * - LEF abstract and Liberty models (SS, TT, FF) of the partition
     - pnrc_chan_1250.lef, pnrc_chan_1250_ss.lib, pnrc_chan_1250_tt.lib,
       pnrc_chan_1250_ff.lib
   * - Verilog netlists and SPEF of the top and the partition, after routing
     - pnrc_top_1250.v, pnrc_chan_1250.v, pnrc_top_1250.spef,
       pnrc_chan_1250.spef
   * - SDC, func and scan
     - pnrc_top_1250_func.sdc, pnrc_top_1250_scan.sdc
   * - per-lane table at the top's pins
     - pnrc_top_1250_lanes.tsv
   * - spare lists of both levels
     - pnrc_top_1250_spares.tsv, pnrc_chan_1250_spares.tsv
   * - manifest
     - MANIFEST.tsv, one for both grades' files

Compact derivative
------------------

The compact derivative, pnrc_top-compact, has the function, registers,
clocks, pin budgets and software sequence of the 1.125 GHz block in a
smaller outline, so it needs a slot of its own. Its die is 382.32 x 95.58 um
(36,542 um2) with a core of 380.16 x 93.42 um inside a 1.08 um margin,
against 393.12 x 98.28 um. The partitions are 53.568 x 74.520 um and stand
10 rows above the core's south edge. The Emmerich-PNRC specification,
section Compact derivative (release 1.7), derives the outline.

The pins keep their edges, layers, shapes and order, and move with the
outline. Each lane's pins lie under its partition in lane order, the herald
and marker pins on the north edge above the decision logic, and the AXI and
test pins on the west edge.

.. list-table:: Pins of the compact derivative (die corner at 0, 0, in um)
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Position
   * - adc0_data[31:0], adc0_frame, fclk0
     - south, M5
     - x 26.460 to 76.380, fclk0 at 50.652
   * - adc1_data[31:0], adc1_frame, fclk1
     - south, M5
     - x 106.380 to 156.300, fclk1 at 130.572
   * - adc2_data[31:0], adc2_frame, fclk2
     - south, M5
     - x 223.452 to 273.372, fclk2 at 247.644
   * - adc3_data[31:0], adc3_frame, fclk3
     - south, M5
     - x 303.372 to 353.292, fclk3 at 327.564
   * - scan_in[7:0], scan_out[7:0], four beside each partition
     - south, M5
     - x 79.692 to 81.420, 159.612 to 161.340, 276.684 to 278.412 and
       356.604 to 358.332
   * - core_clk, core_rst_n, pump_marker, herald_word[23:0]
     - north, M5
     - x 204.732 to 219.708, core_clk at 212.220
   * - ctl_clk, ctl_rst_n, s_axi_*
     - west, M4
     - y 7.020 to 94.140, ctl_clk at 94.140
   * - scan_en, test_mode, scan_in[9:8], scan_out[9:8]
     - west, M4
     - y 2.700 to 6.300
   * - VDD, VSS
     - M8 and M9 mesh
     - straps as on the 1.125 GHz block; bump rows at y = 22.79 and 72.79,
       VDD at x = 17.5 + 50n (n = 0 to 7), VSS 25 um east of them, and one
       more of each rail at each SRAM column's centre, VDD at y = 35.29 and
       VSS at y = 60.29

The per-pin positions are in the derivative's LEF abstract,
pnrc_top_compact.lef. The clocks, their relations, the reset lengths, the
pin budgets and the lane skew rule are those of the 1.125 GHz block.

.. list-table:: Clock insertion of the compact derivative
   :header-rows: 1

   * - Quantity
     - Measured at SS, TT and FF
   * - core_clk at every register of the top and the partitions
     - 318.1 to 366.4, 231.6 to 269.9 and 183.4 to 220.9 ps
   * - core_clk skew over those registers (limit 100 ps)
     - 48.3, 38.3 and 37.5 ps
   * - fclk at the capture registers, all four lanes (limit 350 ps)
     - 113.7 to 147.4, 82.5 to 106.6 and 64.8 to 84.2 ps
   * - lane spread at the block's pins (limit 60 ps)
     - 4.3, 3.4 and 7.1 ps

The power goal is 68.0 mW a block, as for the 1.125 GHz block. The derivative measures 61.97 mW at TT over the sustained window with its partitions' own figures (3.089 mW each) and the stated SRAM power, and a static IR drop of 0.99% on VDD at the top and 0.42% in the partition, from bumps at the positions above.

``make handoff`` builds the derivative's views beside the released and the
grade's, with _compact in their names; the macros inside keep the names
pnrc_top and pnrc_chan. The set holds the same views as the 1.125 GHz set,
taken from pnrc_top-compact and pnrc_chan-compact. The derivative's top was
laid out with release 1.7's abstract and models of its partition, which
stand in views/release_1.7_compact and are read only as the grade's are. A partition of the derivative fits neither of the other
slots.

.. list-table:: Hand-off views of the compact derivative
   :header-rows: 1

   * - View
     - File in build/handoff
   * - GDS, with the partitions merged
     - pnrc_top_compact.gds
   * - LEF abstract and Liberty models (SS, TT, FF) of the top
     - pnrc_top_compact.lef, pnrc_top_compact_ss.lib, pnrc_top_compact_tt.lib,
       pnrc_top_compact_ff.lib
   * - LEF abstract and Liberty models of the partition
     - pnrc_chan_compact.lef, pnrc_chan_compact_ss.lib,
       pnrc_chan_compact_tt.lib, pnrc_chan_compact_ff.lib
   * - final netlists and extractions
     - pnrc_top_compact.v, pnrc_chan_compact.v, pnrc_top_compact.spef,
       pnrc_chan_compact.spef
   * - constraints of each mode
     - pnrc_top_compact_func.sdc, pnrc_top_compact_scan.sdc
   * - lane table at the block's pins
     - pnrc_top_compact_lanes.tsv
   * - spare lists
     - pnrc_top_compact_spares.tsv, pnrc_chan_compact_spares.tsv

The derivative's spares are placed with the design and routed with it, as
the specification describes. A later metal-only change uses them as on the
released top, with the lists above.
