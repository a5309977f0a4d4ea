Scan shift and four-state simulations of the netlist
====================================================

Two short four-state simulations are run on a netlist of the flow, with the
ASAP7 cell models of the installed flow scripts and the project's macro models
(macros/). The cells' timing blocks are off, so the runs have no delays. The
kit has behavioural models for its RVT cells only, so each run reads a copy of
the netlist in which every LVT and SLVT cell is named as its RVT twin, which
has the same function and pins. The kit's clock gate model is used as it is,
and the project's own model in tb/ is not read. Both runs were made on the
flow's placed netlist (build/pnr/placed.v, read from an identical copy at
build/hnet/placed.v), with its 20,574 scan flops, 318 clock gates and 18
macros. A netlist written from the flow's clock tree DEF at the time of these runs
(build/pnr/cts.def) also passed both, with every chain traced through the
tree to its clock port. The routed netlist does not exist yet.

.. list-table::
   :header-rows: 1

   * - command
     - what it runs
   * - ``make scan-shift``
     - the shift of every chain
   * - ``make scan-shift-selftest``
     - the same on two broken copies of the netlist, each of which must fail
   * - ``make four-state``
     - both resets from an unknown start, then the control outputs
   * - ``make four-state-selftest``
     - the same on a copy whose core reset never arrives, which must fail

Each takes ``NETSIM_NETLIST`` (build/pnr/final.v by default) and
``NETSIM_BUILD`` (build/netsim). A run passes only with a zero exit and the
bench's own pass line. A run that ends in a compile error, a crash or the
20-minute time-out fails.

Scan shift
----------

scripts/scan_chains.py follows each chain in the netlist from ``scan_in[i]``
through scan inputs, buffers and inverters to ``scan_out[i]``. It counts the
flops and the inversions, and traces each flop's clock back through buffers
and clock gates to a port. Each flop inverts. Repair put pairs of inverters on
some scan inputs, and these cancel. A chain that branches, stops or reaches
another chain's port has no length.

The testbench (tb/scan_shift_tb.sv) holds ``test_mode`` and ``scan_en`` high
and shifts a pseudo-random pattern into every chain at 100 MHz, chains 0 to 14
on ``clk`` and chain 15 on ``reg_clk``. ``reg_clk`` starts 32.5 ns late, so its
edges fall between those of ``clk``. Because every flop starts unknown, the
output of an intact chain becomes known exactly at the shift that equals its
length. From there on 257 outputs of each chain are compared with the pattern,
inverted once for each inversion. A chain fails if its length was not found,
if its flops are not all on its own clock, if its output becomes known at
another shift, or on any mismatch or unknown value. A scan flop on no chain
also fails the run.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - output against input
     - result
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``clk``
     - 1,367
     - inverted
     - pass
   * - 2, 5, 8, 11, 14
     - ``clk``
     - 1,368
     - not inverted
     - pass
   * - 15
     - ``reg_clk``
     - 64
     - not inverted
     - pass

Every flop of the netlist is on a chain. The run took 51 to 53 s of wall time
on 4 threads, with a peak of 1.9 GB, and the chain trace about 1 s. On the clock
tree netlist the same run took 3 s. The cause of the difference was not looked
into.

.. code-block:: text

   scan flops in the netlist: 20574, on no chain: 0
   chain    clock  flops  first known  checked  mismatches  unknown  result
      10      clk   1367         1367      257           0        0  pass
      15  reg_clk     64           64      257           0        0  pass
   scan-shift: pass on build/hnet/placed.v in 51 s

Four-state run after reset
--------------------------

The testbench (tb/four_state_tb.sv) starts from unknown flops and memories,
with ``scan_en`` and ``test_mode`` low. ``rst_n`` and ``reg_rst_n`` are low from
the first instant. Each is released at the first falling edge of its own clock
after 40 ns. Each reset's minimum is 8 ``clk`` cycles and 4 ``reg_clk``
cycles, and the second is the longer. The valid and request inputs are held low and the ready
inputs high, and every data input stays unknown.

The one-bit control outputs are checked, which are all the one-bit outputs of
the block: ``lrx_ready``, ``ltx_valid``, ``ltx_ack_valid``, ``ltx_ack_nak``,
``mc_cmd_valid``, ``mc_wr_valid``, ``mc_rd_ready`` and ``reg_ack``. The first
seven are sampled in the middle of every ``clk`` cycle from the second edge
after the reset falls, and ``reg_ack`` in every ``reg_clk`` cycle from the third
edge. Sampling goes on for 40 ``reg_clk`` cycles after both resets end. Any
unknown or floating value fails the run.

.. code-block:: text

   40.000 ns: reg_rst_n released after 4 reg_clk edges
   40.700 ns: rst_n released after 55 clk edges
   593 clk samples of 7 outputs, 41 reg_clk samples of reg_ack, 0 unknown
   four-state: pass on build/hnet/placed.v in 1 s

The run took 1 to 2 s.

Bad inputs
----------

tests/cases/break_netlist.py writes a broken copy of the netlist. The two scan
faults are made at the 1,001st scan flop in netlist order,
``u_cmd_table.g_free[2].u_free.u_rows.members[13]``, which is flop 471 of chain
10.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - result
   * - ``scan-link``
     - the flop's scan input tied low, which cuts chain 10
     - Failed. The trace found no length for chain 10, and its output became
       known after 897 shifts in place of 1,367, which is the part of the chain
       behind the cut. Its 1,367 flops were counted as on no chain.
   * - ``scan-enable``
     - the flop's scan enable tied low, with the chain's wiring intact
     - Failed. The trace found 1,367 flops as before, and the simulation saw
       chain 10's output unknown in all 257 checked shifts.
   * - ``core-reset``
     - the one load of ``rst_n`` (a buffer input) tied high
     - Failed with 2,966 unknown samples, the first at 1.48 ns on
       ``lrx_ready``, ``ltx_valid``, ``ltx_ack_nak``, ``mc_cmd_valid``,
       ``mc_wr_valid`` and ``mc_rd_ready``.

The second scan case is the one that only the simulation can find, because
the trace reads the scan inputs and not the scan enables.

.. code-block:: text

   10      clk      0          897        0           0        0  FAIL (length not found in the netlist)
   10      clk   1367           -1      257           0      257  FAIL (output never known)
   593 clk samples of 7 outputs, 41 reg_clk samples of reg_ack, 2966 unknown

A copy of the four-state bench in which ``reg_rst_n`` was never asserted also
passed. The core reset holds ``reg_ack`` low through its own synchronizer in
the ``reg_clk`` domain, while the register port's reset synchronizer fills with
ones and its port registers take the low ``reg_req`` within a few ``reg_clk``
cycles. That case therefore cannot serve as a bad input, and the run does not
show that ``reg_rst_n`` itself takes effect. The testbench's run of the
register port reset covers it on the RTL.

What is not checked
-------------------

- Only shift is simulated. Capture (``scan_en`` low for a cycle in test mode)
  and the reset bypass of test mode in capture are not.
- The runs have no delays, so hold in shift and the ``scan_en`` tree's timing
  are left to sign-off timing in shift mode.
- The RVT models stand in for the LVT and SLVT cells, and the macros are the
  project's own models.
- The four-state run checks that the control outputs are known, not their
  values, and it carries no traffic. Data outputs and ``scan_out`` are not
  judged.
- The start is unknown, not random. Sign-off's gate-level runs of the
  testbench start from random states.
- The routed netlist has not been simulated.
