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
     - Placement
   * - south
     - fclk0 to fclk3, adc0_data[31:0] to adc3_data[31:0], adc0_frame to
       adc3_frame
     - 136
     - each lane under its partition, lanes 0 to 3 from west to east in the
       ADC's lane order
   * - north
     - core_clk, core_rst_n, pump_marker, herald_word[23:0]
     - 27
     - over the centre column, core_clk at the middle of the edge
   * - west
     - ctl_clk, ctl_rst_n, the AXI4-Lite slave (120 pins)
     - 122
     - along the edge, next to the register file
   * - south
     - scan_in[7:0], scan_out[7:0]
     - 16
     - four beside each lane, just east of its partition
   * - west
     - scan_en, test_mode, scan_in[9:8], scan_out[9:8]
     - 6
     - at the south end of the edge
   * - east
     - none
     - 0
     -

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
Lane format (1.5 core cycles). A larger skew is not supported.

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

Power feed
----------

The block is fed through an M8 and M9 mesh over the whole die, 1.6 um straps
of each rail every 5.4 um on both layers, which is joined down to the top's
M5 to M7 straps and to the partitions' M5 supply pins. The grid is planned
for supply bumps of 16 um on a 50 um pitch on each rail, in two rows 50 um
apart about the middle of the strip, with the VDD and VSS positions offset by
25 um. That gives 16 positions for VDD and 14 for VSS over the block. Each of
the five SRAM columns (the four histogram columns and the centre column)
gets one more position on each rail, VDD south and VSS north of the middle,
because the SRAMs are the densest loads. The static IR analysis feeds each
bump on its net's M9 straps under the pad, so a chip bump plan that differs
from these positions needs a new analysis. The SRAMs are analysed at the
Liberty power of the workload plus 3 mW for each 128x64 or 256x64 SRAM and 6
mW for each 256x128 SRAM, and each partition at its own run's workload power.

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

Reset sequencing
----------------

core_rst_n and ctl_rst_n are asserted asynchronously and are synchronized
inside the block. The clocks must therefore run while a reset is asserted for
it to take effect. Each reset must be held for at least the minimum length
given in the Emmerich-PNRC interface, section Resets. At power-up both
resets are asserted together with core_clk and ctl_clk running and are
released in either order. The lanes may start before or after the release.
A lane without fclk reports down and comes up once its clock runs.

In operation, either reset can be applied alone. ctl_rst_n alone leaves the
channels classifying and the heralds flowing. core_rst_n clears the channel
enables, HERALD_EN and the configuration valid bits, after which the
software start-up sequence must be run again.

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
can only be written while HERALD_EN is clear. Before a RELOCK, software
clears HERALD_EN and afterwards repeats steps 6 to 8, because the release
phase and with it the channel delays can change.

Hand-off views
--------------

``make handoff`` gathers the views in build/handoff from the routed
databases, together with a manifest of them.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Corners or modes
     - Make target
   * - GDS, with the partitions merged (the SRAMs are abstract cells)
     - pnrc_top.gds
     - one
     - top-gds
   * - LEF abstract of the top
     - pnrc_top.lef
     - one
     - top-handoff-views
   * - Liberty timing model of the top
     - pnrc_top_ss.lib, pnrc_top_tt.lib, pnrc_top_ff.lib
     - SS, TT and FF, each written in a session of its own
     - top-handoff-views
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
     - top-final, chan-final
   * - SPEF
     - pnrc_top.spef and pnrc_chan.spef
     - one, from the layout tool's extraction rules
     - top-final, chan-final
   * - SDC
     - pnrc_top_func.sdc and pnrc_top_scan.sdc
     - func and scan, one file each
     - top-handoff-sdc
   * - per-lane table at the top's pins
     - pnrc_top_lanes.tsv
     - bit spread and setup and hold slack at SS and FF
     - top-lanes
   * - manifest
     - MANIFEST.tsv
     - one
     - handoff

The timing models time the top through the partitions' own models, so they
leave out paths inside a partition. The partition's views are the ones that
the top was built and timed with.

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
constraints, the partition's model is within 0.9 ps on every port group and
the top's within 2.4 ps (make chan-correlation and make top-correlation at
commit 235ac91). The models are not on the safe side everywhere. The largest
difference is hold at the top's AXI and scan inputs, where a driver into the
model's lumped pin capacitance is slower than into the extracted net (2.7 ps at
s_axi_wdata[16]), so that the model shows up to 2.4 ps more hold slack than
flat timing.
