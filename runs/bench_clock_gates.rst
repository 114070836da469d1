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
