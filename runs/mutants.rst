Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. The draw follows
from the RTL alone, so every round below judged the same 50 mutants. A round
took 3.5 to 5 minutes on four cores.

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - after the banks phase
     - after the survivor tests
     - bar
   * - all modules
     - 21 of 30
     - 25 of 30
     - 29 of 30
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 20 of 20
     - 14

Banks phase
-----------

The first draw, on the testbench that passed every run, caught 21 of 30 over
all modules and 16 of 20 in control logic. Most survivors sat in the command
table's free lists (rows 88 and 102, bit 6 of a bank's free count) and in the
bank choice for a bank with one free entry. The testbench never filled one bank,
because the round robin spreads commands evenly and a read frees its entry when
its last line returns. The banks run gained a phase that holds one bank's read
data while the other banks' reads complete, so a bank fills to all 128 rows.
The existing check that no memory tag is given to two outstanding commands then
catches three of them, and a new check that each pile reaches its target the
fourth.

Survivor tests
--------------

Each survivor was traced in the mutated netlist (``mutants/mutated.v``) to the
cell that it changes. Two of them had been read wrongly. The name
``progress[153]`` is bit 153 of the flattened progress vector, which is bit 1
of the counter of memory tag 76 (bank 0, row 76), not of tag 153. Mutant 8
changes the flag term of one pair of lengths only, a flit of three stream words
followed by one of four.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test that catches it
   * - 8
     - the next-flit flag for four stream words after a flit of three ignores
       the read-line credit
     - credits run: two read-line credits in circulation, returned after
       random delays, with only the one-, three- and four-slot stream templates
       enabled, so that a flit of three ends just before a data header with no
       credit left. The block then sends the header without a credit.
   * - 14 (and 109 in control)
     - bit 1 of the progress counter of tag 76 toggles in every idle cycle
     - banks run: after a reset the first 76 reads of bank 0 are held at the
       memory controller for 1500 cycles, so that the bank's later reads share
       rows 76 to about 80. A line of tag 76 then carries a wrong line index.
   * - 26
     - the nak counter of ``RX_ERRORS`` saturates at 0xEFFF
     - regs run: 65,600 pairs of flits, each flit in sequence after a copy
       numbered one ahead of it, so that every pair draws a nak. The seven data
       chunks of each flit in sequence have no write, so both halves of
       ``RX_ERRORS`` must read 0xFFFF. The phase adds 131,200 cycles.
   * - 30
     - the second stage of the core reset synchronizer has no asynchronous
       reset, so the core reset takes effect one edge late
     - reset_core run: ``rst_n`` falls once at a rising ``clk`` edge (a
       nonblocking assignment, so that edge still sees it high), and the port
       monitor requires the ready and valid outputs low from the next edge
   * - 93 (control)
     - ``lrx_ready`` inverted in the skid's ready term, which matters only
       while a flit is split
     - banks run: 120 reads of bank 3 held while writes in four-header flits
       drain slowly and fill the bank, so that flits split at four lanes
   * - 98 (control)
     - the drain error of a write on tag 359 (bank 2, row 103) is never stored
     - ecc run: a double-bit write-buffer injection on three writes to each
       bank in turn while 103 held reads keep the low rows of bank 2
   * - 99 (control)
     - the counter of tag 493 (bank 3, row 109) is not cleared when the entry
       is written
     - banks run: bank 3 is piled to all 128 rows twice, so row 109 serves two
       reads in turn

Mutant 30 was hidden by the interface specification, which left the outputs
undefined until the second edge after ``rst_n`` falls. It now states what the
RTL does and what the reset's one-period delay constraint gives: the reset has
taken effect by the first edge at least one period after the fall, which is
the next edge when ``rst_n`` falls at a rising edge. The port monitor applies
that rule to every reset of every run.

No run had split a flit at four lanes before. A bank filled with held reads
also reserves the whole read buffer, so the in-order command queue stops and
the host runs out of command credits before a four-header flit meets the full
bank. The split phase therefore fills the last rows with writes.

Survivor
--------

.. code-block:: text

   17  rtl/clock_gate.sv:8  clock inverted at pin CLK of u_rdb.g_metadata[97].u_gate.u_icg

The change moves the write of read-buffer metadata entry 97 to the falling edge
of ``clk``. The entry's enable and data come from flops on the rising edge and
hold through the cycle, and a read of the entry in the cycle of its write takes
the bypass, so the value seen is the same at every later rising edge. No
zero-delay simulation can tell it apart. Only a timed simulation of the gated
clock would, which the bench does not run.

Test mode
---------

The whole sign-off of route-13 rebuilt from a clean checkout (run signoff-2,
sign-off 1.6d) drew one more survivor, and caught 28 of 30:

.. code-block:: text

   27  rtl/reset_sync.sv:29  test_mode stuck at 0 at pin A1 of u_regs.u_port_reset.u_bypass

With ``test_mode`` low the pin carries 0 anyway, and every bench run held
``test_mode`` low, so no run could tell the change apart. In capture mode
(``test_mode`` high, ``scan_en`` low) it holds the register port's reset low
for good. The ``reset_both`` run gained a last phase: it raises ``test_mode``,
resets both domains, reads the ID register, writes and reads back a credit
register, runs traffic, then resets each domain on its own and repeats the
access and the traffic. The port monitor ends its quiet window at the first
edge after the reset rises while the synchronizers are bypassed, as the
interface specification says. A first form added it as a thirteenth run, and
the sign-off's design check refused it (``bench/runs: 13 runs (at most 12)``),
so it became a phase of an existing run. A copy of the RTL with pin A1 of every
bypass tied low failed ``reset_both`` (``mc_rd_ready low out of reset``) and
passed the ``regs`` run. ``signoff run --only design,bench,mutants,coverage``
on the new bench passed the design check (12 runs) and caught mutant 27 in
``reset_both``: 29 of 30 over all modules and 20 of 20 in control logic;
lines 99.7% and branches 98.5%, as before.

Cost and what was not run
-------------------------

The twelve runs, before the test-mode phase, took 6.9 s of processor time in the sign-off bench check, the
regs run 2.7 s of it. The last round took 202 s. Every new check was first seen
to fail on a copy of the RTL with the same change made by hand, and the
sign-off round confirmed each catch. The two remaining misses in coverage
(``tl_cmd_table.sv`` lines 442 and 444, a backlog of more than three ECC events)
need four or more cycles in a row with two corrected table checks each, and no
run reaches them.

Release 1.1
-----------

The testbench is locked for release 1.1, so a mutant that survives the gated
RTL cannot get a better test here and is listed in tb/pending. Run func-1.1
(``signoff run --only design,bench,mutants,coverage`` on the RTL of commit
dd3bace) passed every check. The draw follows the RTL, so it changed with the
gates: 28 of 30 over all modules (one more proved equivalent) and 18 of 20 in
control logic, against 26 and 14 needed; lines 99.7% and branches 98.5%.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 1
     - ``done_valid`` stuck at 0 in the progress counters of group 5
     - Only a write drained with an error writes anything but zero through
       this path, and no run drains such a write with a tag in tags 160 to
       191. In release 1.0 one always block held every counter, so a mutant
       there reached all 512.
   * - 102
     - the completion tag compare of group 8 stuck at 0
     - as mutant 1, for tags 256 to 287
   * - 109
     - the completion tag compare of group 3 inverted
     - not caught by any run; not traced further
   * - 17
     - a clock gate's clock inverted
     - as in release 1.0

Release 1.2
-----------

The testbench lock was lifted for release 1.2. Mutants 1, 102 and 109 each
change one 32-tag group's copy of the progress counters (tags 160 to 191, 256
to 287 and 96 to 127), and every bench run drained its errored writes on a few
tags only. The ``ecc`` run gained a phase that drains a write with a
write-buffer double error on every one of the 512 memory tags, with the rows
of a group alternating between error and no error, so that a group whose
completion logic is stuck or inverted writes the wrong value into a counter
that the next check reads. It holds reads below a chosen row in the chosen
banks, so that the next commands take the wanted rows, and it counts the tags
that drained an error (512 of 512). The run grew from 15,739 to 112,432
cycles. Two fault patches of the same kind (``progress_compare_inverted`` and
``progress_compare_stuck_low``) are caught by ``make bench-faults``.

Mutant 17 changes only the edge at which one gated register is written, so no
port shows it. A check bound to every clock gate (tb/tb_gate_check.sv) fails
when the gated clock rises while ``clk`` is low, and the fault
``clock_gate_clock_inverted`` (every gate's clock inverted) fails it in the
``latency`` run. In the sign-off's bench the bind caught mutant 17 in the
``order`` run (run mut-1.2b), but the design check refused it (``bench/inside:
1 places where the bench reaches inside the design``), so the check runs in
``make bench`` and ``make bench-gates`` alone, and mutant 17 stays a survivor
of the sign-off's draw.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all modules
     - control logic
   * - func-1.1, release 1.1
     - locked bench
     - 28 of 30
     - 18 of 20
   * - mut-1.2b
     - with the clock gate check (design check failed)
     - 30 of 30
     - 20 of 20
   * - mut-1.2
     - release 1.2's bench
     - 29 of 30 (mutant 17 survives)
     - 20 of 20

Both runs are ``signoff run --only lock,design,bench,mutants`` on the RTL of
release 1.2; mut-1.2 took 184 s for the mutants.
