Clock gating
============

Release 1.1 gates register groups whose contents change in few cycles of the
workload. In release 1.0 these registers were clocked every cycle, most of them
as enable flops with a feedback multiplexer. In run power-1.0 (the sign-off's
power check on route-13 with the workload run's activity) they drew about 7 mW
of the 61.6 mW that the cells draw at TT, beside the macros' 42.0 mW. Every new
gate is a ``clock_gate`` wrapper with ``test_enable`` on ``scan_en``, so scan
shift clocks every register as before.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - gates
     - enable of gate *g*
   * - command progress (``u_cmd_table.u_progress``)
     - 512 entries of 2 bits
     - 16, each over 32 entries
     - a table write to a row of the group, a returned line whose tag is in
       the group, or a write completion whose tag is in the group
   * - free rows and pending rows (``tl_rx_row_set``, eight instances)
     - ``members``, 128 bits each
     - one for each instance
     - reset, an insert, or a refill of the held rows
   * - read error flags (``u_pack.u_stream.tag_error``)
     - 512 bits
     - 16, each over 32 tags
     - the delayed flag update, with its tag in the group
   * - response queue (``u_pack.u_rsp.entry``)
     - 16 entries of 11 bits
     - one for each entry
     - a response written to the entry
   * - receive port entries (``u_unpack.entry_flit``)
     - 2 entries of 512 bits
     - one for each entry
     - the entry is the write entry and is not valid, as for the enable it
       replaces
   * - register file (``u_regs.u_file``)
     - configuration registers and event counters
     - one for each register, or one for each counter
     - reset, a register port write to its address, and every internal
       update of the register: the injection bits clear as each injection
       is taken, the link error flag sets on its event, and a counter counts
       each of its events (both drop events for ``RX_ERRORS``)
   * - command table groups (``u_cmd_table``)
     - read info, write responses, allocation tags and lengths, the response
       buffer, the ready tags
     - five
     - the stage that loads each group (``read_stage``, the response pop, an
       allocation write, ``complete_stage``, ``ready_take``)

The block holds 82 new gates beside the 318 of release 1.0: 16 on the progress
counters, 8 on the row sets, 16 on the error flags, 16 on the response queue, 2
on the receive entries, 19 in the register file and 5 in the command table. A
register written from several gated clocks (the progress counters, the error
flags, the response queue, the receive entries) is held as one register for
each gate, and the parts are joined on a net under the old name.

The per-entry enables inside a group stay as they are, so a register that is
clocked in a cycle where its own enable is low keeps its value, and the gate
only removes cycles in which no register of the group changes. Sync resets stay
in the data path: a group with a reset takes reset among its gate's enable
terms, so the first edge after reset loads the reset values as before.

Enables are taken from registered state of the block, never from an input port,
because a gate sits near the root of its branch and its enable has about 150 ps
less than a register's data. The command progress enables come from the
table write, the read stage and the write completion, all registered one stage
ahead. The row set enable uses the held-row count and the search result of the
registered members, the same terms that load ``held``.

Scan
----

In shift (``scan_en`` high) every gate is open, so chains shift as in release
1.0, and the scan swap and stitch steps see the same flop count. In capture
(``scan_en`` low, ``test_mode`` high) the gates follow their enables, as the
existing 318 gates do, and the captured state equals release 1.0's only because
each enable covers every update of its group.

What is not gated
-----------------

The pass-through stages take new data every cycle and have no valid, so they
stay ungated. The read port register (``u_rdb.port_data``) would need
``mc_rd_valid``, an input with 330 ps of input delay, at a gate enable, so it
stays ungated. The received chunk and header registers (``chunk_data``,
``hdr_cmd``) are loaded every cycle from a multiplexer whose result is used
only with its valid, and are left for a later release.

Results
-------

On route-17, release 1.1's frozen design, the sign-off's power check reads
98.0 mW at TT against 103.6 mW for release 1.0, and 99.1 mW on its ECO database
against 104.9 mW (runs/power.rst, which breaks them down by group). The twelve
testbench runs pass, and each fault that the review found, built into a copy
of the RTL, fails at least one of them (doc/design_review.rst, CG-1 to CG-3).
