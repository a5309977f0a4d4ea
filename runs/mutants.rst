Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 26 and 14 of them. Each run took
about 3.5 minutes.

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

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - after the banks phase
     - bar
   * - all modules
     - 21 of 30
     - 25 of 30
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 14

Survivors that remain, with what is known of each:

.. code-block:: text

   8   tl_tx_choice.sv:140  '!header_within(pos_next[s], k)' stuck at 1
   14  tl_rx_progress.sv:22  progress[153] inverted
   17  clock_gate.sv:8  clock inverted at u_rdb.g_metadata[97].u_gate.u_icg
   26  tl_regs_counter.sv:19  bit 12 of a counter's saturated value stuck at 0
   30  reset_sync.sv:12  u_core_reset.stage2 is never reset

A one-line-credit phase with four-line reads in the credits run did not reach
mutant 8. Mutant 14 needs a multi-line command on tag 153, which the
lowest-free-row allocation seldom gives. Mutant 17 needs about 98 lines held in
the read buffer with their metadata checked. Mutant 26 needs 65,535 naks. Mutant
30 delays the core reset by one edge at its start, where the interface
specification leaves the outputs undefined, so no port check can see it; this
was reasoned from the RTL and not simulated. The miss stands in signoff/pending.
