Testbench under Verilator and the clock gates
=============================================

The first complete testbench failed every run under Verilator, which the
sign-off command uses, while three runs passed in the four-state simulator.
Writes to OFFSETk and STAGEi were answered OKAY but read back zero, so no
template reached a channel and no pulse was classified::

  BENCH FAIL cycle 24962: DELAY0.SEEN clear after the calibration pulse

Both registers sit behind clock gates, and so does every coefficient row.
A trace showed the gate's enable latch holding its first value: under
Verilator the latch was re-evaluated only after the rising edges, never
while the clock was low. A small case reproduced it. A clock driven from
inside a class task after a delay taken there does not wake the
combinational logic that depends on it, and the latch is such logic. The
same clock driven from a module process, with the delay taken in that
process, gates correctly. The bench's clock process took its delays through
a task of the bench class.

The clock process now takes its delays itself, with a comment saying why.
No RTL was changed for this.

.. list-table:: Runs under Verilator, seed 1
   :header-rows: 1

   * - Run
     - Before
     - After
   * - test=workload
     - fail
     - pass
   * - test=registers
     - fail
     - pass
   * - test=resets
     - fail
     - pass
   * - test=fclk_stop
     - fail
     - pass
   * - test=lanes
     - fail
     - pass
   * - test=switch, test=bins, test=workload_clear
     - fail
     - fail on histogram counts, later traced to the bench's bookkeeping

The histogram failures were then traced against the design with monitors
in a scratch copy: the read-and-clear window used the last STAGE read's bus
cycles, the switch check chose a marker that the request could not yet have
reached, and a quiet switch moved the model to the new configuration before
it had processed the old configuration's samples. With those fixed in the
bench (commit f365a6c) all eight runs pass in both simulators.

The same fault later stopped the gate-level simulation of the top. Every
run of the sign-off command's gatesim check failed on both netlists, from
each random start and from all ones, while the RTL runs passed::

  BENCH FAIL cycle 8065: write to 0040 never accepted

A probe in the flattened netlist showed the bus slave idle with
s_axi_awvalid and s_axi_wvalid high at the ports, while the gates between
them and the awready register stayed at 0 for many cycles. The bench class
wrote the bus inputs just after each ctl_clk edge, after a delay taken in
its own task, and it wrote some resets after such delays too. An earlier
netlist passed by chance, until a small RTL change reshaped the logic in
front of awready.

Since commit f35b348 the class sets ``drive_`` copies of the reset and bus
inputs, and one module process copies them to the pins in the same time
step. The lane processes take their delays themselves. The copy reaches the
pins a step after the class write, so a reset released on a core_clk edge
would reach the design one edge later than before, which moved the PHASE
readings of test=lanes by one count. The bench's reset is therefore
released 0.1 ns ahead of the 40th edge, where the design sees it on the
same edge as before. Under Verilator every run on the RTL at seeds 1 to 3
prints the same lines as before the change. No RTL was changed.

.. list-table:: Sign-off checks on the netlists in build/ at commit f35b348
   :header-rows: 1

   * - Command
     - Before
     - After
   * - signoff run signoff/pnrc_top.toml --only gatesim
     - fail, every run
     - pass, 16 of 16 items, 134 s
   * - signoff run signoff/pnrc_top.toml --only lock,design,bench
     - pass
     - pass, bench 16 of 16 items, 64 s
   * - signoff run signoff/pnrc_chan.toml --only lock,design,bench,gatesim
     - pass
     - pass, gatesim 16 of 16 items, 331 s

The gate-level runs of the top put the top's netlist around the partitions'
RTL, and those of the partition put its netlist at u_chan0 inside the RTL
top. Coverage, mutants and the runs in the four-state simulator were not
repeated for this change.
