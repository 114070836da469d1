Timing models against flat timing
=================================

Sign-off times the top with each partition as its timing model, while flat
timing (make top-flat) reads both levels' final netlists and extractions. On
the routed databases of commit cb3e115, sign-off of the top gave +35.0 ps of
setup at SS from u_chan3's core_clk chain to scan_out[6] and +38.7 ps from
scan_in[6] into u_chan3. Flat timing's worst path at SS was scan_in[6] into
u_chan3, at +6.6 ps. The gap of about 28 ps was taken for an optimistic
partition model. The comparison below finds the models within 2.4 ps of flat
timing on every port group. The gap lies in the register from which the scan
ports' budgets count.

Cause
-----

The constraints count each port budget from the register nearest the mean
core_clk arrival of the registers that the timing session sees. In the
hierarchical view the partitions are macros, so only the top's own registers
count, and sign-off took u_memory_access.access_row[7]. Flat timing also sees
the partitions' registers, which are clocked about 20 ps after the top's and
spread wider under the derates, and took
u_chan1/u_coefficients.g_buffer[0].slope_weight_row[54]. The two paths at SS
are shown below, from sign-off's setup report of that run (``signoff run
signoff/pnrc_top.toml``) and from report_checks added to flat timing's session
(flow/pnrc_top/flat_timing.tcl, func, SS).

.. list-table:: Scan paths of u_chan3 at SS, func mode
   :header-rows: 1

   * - Path
     - Run
     - Reference register latency (ps)
     - Data arrival (ps)
     - Data required (ps)
     - Slack (ps)
   * - scan_in[6] to u_chan3
     - sign-off, partition models
     - 365.6 at launch
     - 1051.6 at the pin
     - 1090.3
     - +38.7
   * - scan_in[6] to u_chan3
     - flat timing
     - 401.6 at launch
     - 1083.5 at the pin's first load
     - 1090.1
     - +6.6
   * - u_chan3 to scan_out[6]
     - sign-off, partition models
     - 365.6 at capture
     - 748.0
     - 783.0
     - +35.0
   * - u_chan3 to scan_out[6]
     - flat timing
     - 341.0 plus 5.5 of reconvergence at capture
     - 743.7
     - 763.9
     - +20.2

The time required at u_chan3's scan input agrees within 0.2 ps, so the
model's setup arc holds, and the launch counts from a reference 36.0 ps
earlier in the hierarchical view. At scan_out[6] the required time moves 19.1
ps with the reference. The arrival there is 4.3 ps later in sign-off, of which
1.0 ps is the model (744.7 ps with the partitions as models on the flow's own
extraction, against 743.7 ps flat) and the rest sign-off's fresh extraction of
the top's wires. On that same view with the flow's extraction, the layout tool
takes u_memory_access.access_data[46] as the reference, counts the capture
from its early latency and reports -6.3 ps at scan_out[6]. OpenROAD, in which
sign-off times, reads the partition model as the layout tool does (744.5 ps at
scan_out[6]).

The arc itself agrees with flat timing. From the top's buffer at u_chan3's
clock pin to the first load of scan_out[0], the late delay at SS is 245.5 ps
with the model and 245.2 ps flat, and the early delay 204.9 ps and 204.8 ps.
The other candidates were checked too. The SS partition model written without
the derates has the same 116 delay arcs and 4 clock tree paths, and differs
only in its 300 setup and hold arcs and its pulse width and period checks. The
delays are written without derates and the top applies its own to them, while
the checks carry them, so nothing is counted twice or lost. The models are
written from the partition's and the top's final extraction, which flat
timing also reads, and from constraints without the driving cell, so that
their tables span the input slews and loads that the context gives.

The models carry the partitions' clock latency inside their arcs, and the
reference register of a hierarchical view cannot see it, so no setting of the
models closes this gap. Flat timing, which make signoff runs, counts from
every register and is the binding check on the scan ports.

Correlation
-----------

``make chan-correlation top-correlation`` (commit 235ac91, on the same
databases) times the port groups in three sessions at each corner: flat, the top with the four
partitions as their models, and the top's model as the only cell of a netlist
with the top's ports. Every session reads the same constraints with the test
pins free and with each port delay counted from the clock edge at its port, so
that no reference register enters. For an input the worst setup and hold slack
of the paths through each pin is compared. For an output the latest and
earliest delay is compared, from the launching edge at the level's clock entry
(the top's clock port, or the top's buffer that drives a partition's clock
pin) to the first pin outside the level. The partition is taken in context on
all four copies. A model is optimistic where its slack is larger, its late
delay shorter or its early delay longer than flat timing's. Each row shows the
pin where the model is least safe. The slacks count from the ideal clock edge,
so that only their difference carries meaning.

.. list-table:: pnrc_chan model against flat timing
   :header-rows: 1

   * - Group
     - Corner
     - Check
     - Flat (ps)
     - Model (ps)
     - Model less flat (ps)
     - Optimistic
     - Pin
   * - lane inputs
     - SS
     - setup slack
     - 111.3
     - 111.7
     - +0.4
     - yes
     - u_chan0/adc_data[11]
   * - lane inputs
     - SS
     - hold slack
     - 332.1
     - 331.6
     - -0.5
     - no
     - u_chan2/adc_data[23]
   * - cfg\_ inputs
     - SS
     - setup slack
     - 193.9
     - 194.4
     - +0.5
     - yes
     - u_chan0/cfg_row_data[25]
   * - cfg\_ inputs
     - SS
     - hold slack
     - 309.4
     - 308.9
     - -0.6
     - no
     - u_chan2/core_rst_n
   * - res\_ and sts\_ outputs
     - SS
     - late delay
     - 268.9
     - 269.1
     - +0.2
     - no
     - u_chan2/sts_frame_seen
   * - res\_ and sts\_ outputs
     - SS
     - early delay
     - 245.3
     - 246.2
     - +0.9
     - yes
     - u_chan0/res_slope[6]
   * - scan inputs
     - SS
     - setup slack
     - 552.3
     - 552.8
     - +0.5
     - yes
     - u_chan0/scan_in[0]
   * - scan inputs
     - SS
     - hold slack
     - 178.7
     - 178.2
     - -0.5
     - no
     - u_chan2/scan_in[1]
   * - scan outputs
     - SS
     - late delay
     - 214.8
     - 214.8
     - 0.0
     - no
     - u_chan3/scan_out[1]
   * - scan outputs
     - SS
     - early delay
     - 210.3
     - 210.4
     - +0.1
     - yes
     - u_chan1/scan_out[0]
   * - lane inputs
     - FF
     - setup slack
     - 194.6
     - 195.1
     - +0.4
     - yes
     - u_chan0/adc_data[0]
   * - lane inputs
     - FF
     - hold slack
     - 308.1
     - 307.5
     - -0.5
     - no
     - u_chan2/adc_data[12]
   * - cfg\_ inputs
     - FF
     - setup slack
     - 539.8
     - 540.2
     - +0.4
     - yes
     - u_chan0/cfg_row_data[11]
   * - cfg\_ inputs
     - FF
     - hold slack
     - 175.9
     - 175.4
     - -0.5
     - no
     - u_chan2/core_rst_n
   * - res\_ and sts\_ outputs
     - FF
     - late delay
     - 142.4
     - 142.5
     - +0.1
     - no
     - u_chan2/sts_lane_up
   * - res\_ and sts\_ outputs
     - FF
     - early delay
     - 134.5
     - 134.8
     - +0.4
     - yes
     - u_chan0/sts_underflow
   * - scan inputs
     - FF
     - setup slack
     - 773.7
     - 774.2
     - +0.5
     - yes
     - u_chan0/scan_in[1]
   * - scan inputs
     - FF
     - hold slack
     - 206.1
     - 205.7
     - -0.4
     - no
     - u_chan3/test_mode
   * - scan outputs
     - FF
     - late delay
     - 116.1
     - 116.1
     - -0.1
     - yes
     - u_chan3/scan_out[1]
   * - scan outputs
     - FF
     - early delay
     - 119.9
     - 120.0
     - +0.1
     - yes
     - u_chan0/scan_out[0]

.. list-table:: pnrc_top model against flat timing
   :header-rows: 1

   * - Group
     - Corner
     - Check
     - Flat (ps)
     - Model (ps)
     - Model less flat (ps)
     - Optimistic
     - Pin
   * - lane inputs
     - SS
     - setup slack
     - 113.5
     - 113.9
     - +0.4
     - yes
     - adc0_data[12]
   * - lane inputs
     - SS
     - hold slack
     - 339.8
     - 339.4
     - -0.4
     - no
     - adc1_data[0]
   * - pump_marker
     - SS
     - setup slack
     - 584.7
     - 584.3
     - -0.4
     - no
     - pump_marker
   * - pump_marker
     - SS
     - hold slack
     - -231.2
     - -231.0
     - +0.2
     - yes
     - pump_marker
   * - herald_word
     - SS
     - late delay
     - 570.8
     - 571.6
     - +0.8
     - no
     - herald_word[3]
   * - herald_word
     - SS
     - early delay
     - 476.8
     - 477.0
     - +0.2
     - yes
     - herald_word[13]
   * - AXI inputs
     - SS
     - setup slack
     - 1031.8
     - 1031.7
     - -0.1
     - no
     - s_axi_araddr[8]
   * - AXI inputs
     - SS
     - hold slack
     - -252.9
     - -250.4
     - +2.4
     - yes
     - s_axi_wdata[16]
   * - AXI outputs
     - SS
     - late delay
     - 708.4
     - 709.1
     - +0.7
     - no
     - s_axi_wready
   * - AXI outputs
     - SS
     - early delay
     - 514.9
     - 515.3
     - +0.4
     - yes
     - s_axi_rdata[12]
   * - scan inputs
     - SS
     - setup slack
     - 408.2
     - 408.1
     - -0.1
     - no
     - scan_in[6]
   * - scan inputs
     - SS
     - hold slack
     - 78.3
     - 80.2
     - +2.0
     - yes
     - scan_in[1]
   * - scan outputs
     - SS
     - late delay
     - 674.5
     - 675.2
     - +0.8
     - no
     - scan_out[8]
   * - scan outputs
     - SS
     - early delay
     - 515.3
     - 515.9
     - +0.6
     - yes
     - scan_out[0]
   * - lane inputs
     - FF
     - setup slack
     - 197.9
     - 198.3
     - +0.4
     - yes
     - adc0_data[12]
   * - lane inputs
     - FF
     - hold slack
     - 310.7
     - 310.2
     - -0.5
     - no
     - adc2_data[28]
   * - pump_marker
     - FF
     - setup slack
     - 559.1
     - 558.8
     - -0.2
     - no
     - pump_marker
   * - pump_marker
     - FF
     - hold slack
     - -163.5
     - -163.3
     - +0.2
     - yes
     - pump_marker
   * - herald_word
     - FF
     - late delay
     - 318.9
     - 319.3
     - +0.4
     - no
     - herald_word[11]
   * - herald_word
     - FF
     - early delay
     - 277.8
     - 277.9
     - +0.1
     - yes
     - herald_word[16]
   * - AXI inputs
     - FF
     - setup slack
     - 980.4
     - 980.5
     - +0.1
     - yes
     - s_axi_araddr[1]
   * - AXI inputs
     - FF
     - hold slack
     - -159.7
     - -157.3
     - +2.4
     - yes
     - s_axi_wdata[16]
   * - AXI outputs
     - FF
     - late delay
     - 327.1
     - 327.8
     - +0.7
     - no
     - s_axi_rdata[19]
   * - AXI outputs
     - FF
     - early delay
     - 299.9
     - 300.2
     - +0.3
     - yes
     - s_axi_rdata[20]
   * - scan inputs
     - FF
     - setup slack
     - 415.2
     - 414.9
     - -0.4
     - no
     - scan_in[6]
   * - scan inputs
     - FF
     - hold slack
     - 25.6
     - 27.3
     - +1.7
     - yes
     - scan_in[1]
   * - scan outputs
     - FF
     - late delay
     - 385.6
     - 386.0
     - +0.4
     - no
     - scan_out[8]
   * - scan outputs
     - FF
     - early delay
     - 306.0
     - 306.3
     - +0.3
     - yes
     - scan_out[0]

The differences that remain come from the Liberty view of a pin, which is a
lumped capacitance with table arcs. At s_axi_wdata[16] the constraints'
driving cell takes 19.9 ps into the top model's 12.2 fF pin, against 17.1 ps
into the extracted net in flat timing, so data arrives 2.7 ps later and hold
looks 2.4 ps better. At u_chan0/res_slope[6] the model drives a 17.4 fF net
from arcs tabled at 11.5 and 46.1 fF and reaches the first load 1.3 ps later
than flat timing on the early path. At u_chan0/cfg_row_data[25] the arrival at
the pin agrees within 0.03 ps and the model's setup slack is 0.5 ps larger.

Fix
---

No setting of the models was changed, because none causes the gap. The view
scripts of both levels gained a comment that the copied constraints keep the
derates for the models' checks (commit b7c7ba2). The models were written again
at that commit with the commands of make chan-views and make
top-handoff-views, one corner a session, and every one of SS, TT and FF at
both levels is byte for byte the one before, as are the committed partition
views. The tables above therefore stand for the models as they are.

Not resolved or not checked
---------------------------

- The models stay optimistic by 0.1 to 2.4 ps in 11 of the 20 partition rows
  and 15 of the 28 top rows. Derates, the driving cell and the clock latency
  are what the models are written from, and none moves a lumped pin or a table
  point. Two more attempts on the partition's model changed nothing in it:
  source latency of 3 ps early and late on every clock, and a larger clock
  uncertainty, in the session that writes it (both leave the arcs as they
  are; the uncertainty moved only eight values, of the lane synchronizer
  bounds).
- The hierarchical and the flat view still count the scan ports' budgets from
  different registers.
- The TT corner and scan mode were not correlated, and the partition was
  correlated only in context, not alone.
- Sign-off was not run again, and flat timing was not run on sign-off's own
  extraction.

Margin for the chip
-------------------

Since no way of writing the models removes the last picoseconds, the
integration notes state the margin that a chip must keep on every path
through either model, and the correlation checks fail only beyond it. The
margin was first set at 3 ps from the tables above. On the routed top after
the handshake fix (commit f6b0750) the top's model read the hold of
s_axi_wdata[10] 3.9 ps better than flat timing at SS and 3.0 ps better at
FF, the same lumped-pin effect on a longer input net, and make signoff
stopped there::

   correlation: axi_in       SS     hold        -18.6      -14.7          3.9  yes        s_axi_wdata[10]
   correlation: FAIL pnrc_top SS: 1 faults, first: axi_in hold 3.9 ps optimistic at s_axi_wdata[10]

The stated margin is now 5 ps (commit e125432), and the partition's model
stayed within 0.5 ps at both corners in that run.

