Power recovery, release 1.1
===========================

Release 1.1 lowers the block's power at the sign-off's TT corner on the workload
run's activity. Every figure below is from the sign-off's power check (``signoff
run --only power``), grouped by scripts/power_table.py from the check's instance
table and activity file. The 18 macros count 42.0 mW at the specification's
figures in every run and are left out of the tables, which hold the cells
alone. Activity comes from the workload run without cell delays, so glitch
power is not in any figure.

.. list-table::
   :header-rows: 1

   * - group
     - power-1.0 (route-13), instances
     - mW
     - power-17 (route-17), instances
     - mW
   * - flops whose clock runs every cycle
     - 7,480
     - 16.40
     - 3,474
     - 9.51
   * - flops behind a clock gate
     - 13,100
     - 8.00
     - 17,106
     - 9.59
   * - clock tree buffers
     - 1,216
     - 9.56
     - 1,656
     - 9.20
   * - hold buffers
     - 8,547
     - 3.52
     - 9,263
     - 4.00
   * - other buffers and inverters
     - 24,356
     - 13.87
     - 22,870
     - 13.73
   * - other logic
     - 41,361
     - 9.49
     - 41,403
     - 9.11
   * - clock gates
     - 318
     - 0.18
     - 400
     - 0.24
   * - macro cells, beside the specification's figures
     - 18
     - 0.63
     - 18
     - 0.58
   * - cells
     -
     - 61.64
     -
     - 55.96
   * - block, with the macros
     -
     - 103.64
     -
     - 97.96

Route-17 is release 1.1's frozen design. Its ECO database, carried through the
kit update by the same stages as release 1.0's, reads 99.11 mW (power-17e)
against 104.85 mW for release 1.0's ECO. Both meet the release's targets of
98.4 and 99.6 mW, by 0.44 and 0.49 mW.

Clock gating
------------

In power-1.0 the registers clocked every cycle with the most internal power
were the command progress counters (1,024 flops, 1.73 mW), the receive port
entries (904, 1.69 mW), the two pass-through stages (1,152, 3.02 mW), the read
port register (512, 1.08 mW), the received chunks (448, 0.90 mW), the pending
and free row sets (1,024, 1.74 mW), the read error flags (512, 0.87 mW), the
received headers (208, 0.43 mW) and the response queue (176, 0.28 mW). Their
contents change in few cycles: the outputs of the progress counters, row sets
and error flags toggled in under 1% of the cycles of the workload.

The gates of doc/clock_gating.rst removed the clock from these groups in every
cycle in which none of their registers changes. The flops clocked every cycle
fell from 7,480 to 3,474 and their power from 16.4 to 9.5 mW, while the gated
flops rose from 8.0 to 9.6 mW, for 5.3 mW less in all flops. The gated
branches also stop the tree buffers below their gates, so the clock tree drew
0.4 mW less although it grew by 440 buffers. The gates that replace an enable
multiplexer (the receive entries, the response queue, the register file and
five command-table groups) took out the feedback multiplexers of about 1,280
flops. The 82 new gates cost 0.06 mW.

The pass-through stages take new random data every cycle and have no valid,
and the read port register would need ``mc_rd_valid``, an input, at a gate's
enable, so both stay ungated. The received chunk and header registers were
left for a later release. They now lead the registers clocked every cycle.

Hold buffers
------------

Route-13's 8,547 hold buffers were traced from each chain of buffers to the
endpoint it serves, with OpenROAD on the routed DEF and SPEF at FF (run
hold-study):

.. list-table::
   :header-rows: 1

   * - endpoint
     - buffers
     - of them BUFx4
     - needed without the chain, at FF
   * - ``pt_in`` to the first pass-through stage
     - 3,190
     - 875
     - 3,190
   * - ``mc_rd_data`` to the read port register
     - 2,026
     - 1,169
     - 1,688
   * - ``lrx_flit`` to the receive port entries
     - 1,456
     - 861
     - 1,198
   * - other input ports, ``scan_in``
     - 245
     - 91
     - 187
   * - scan links (QN to SI)
     - 888
     - 149
     - 281
   * - flop to macro input
     - 587
     - 152
     - 193
   * - flop to flop
     - 155
     - 62
     - 0

Input ports take 81% of them. Their minimum input delay is zero, counted from
the registers' mean clock arrival, and the reference clock is taken early and
the capture clock late with no common path between them, which costs about
20 ps at FF; the port registers also hang 6 to 20 ps after the mean. The
specification sets the minimum input delay at zero or less, so this cause
stays. These buffers toggle with random port data every cycle, which is why
the hold buffers' power hardly follows their count.

Every one of the 723 scan links with hold buffers joined flops on different
leaves, and 714 of them flops whose clocks parted three or more levels up the
tree, because the chains were ordered leaf by leaf in the order of their
strip. The chains are now ordered down the clock tree (flow/scan_reorder.tcl),
which took route-15's 9,759 hold buffers to route-16's 8,289.

Hold is repaired at three stages, and nothing is taken out between them: at
the clock tree on placement estimates (6,506 buffers in route-13), after
global route (1,222) and after routing (819). Trial route-16h repaired hold
after global route only. It left 7,752 buffers but the same 3.54 mW, and 3.7 ps
of hold slack in the flow against route-16's 4.7 ps, so it was not kept.

Route-16 closed at 17.5 ps of setup slack in the flow, and its ECO missed by
6.3 ps on the write buffer's read path and the slot multiplexer. Setup margins
of 30 ps at global route and after routing (route-17) closed the frozen design
at 22.6 ps and its ECO at 10.2 ps, for 0.5 mW more than route-16, most of it in
974 more hold buffers on paths that the upsizing made faster. Margins of 40 ps
(route-16m) closed at 19.6 ps, with 2.6 ps of hold.

Smaller delay cells (HB1xp67 to HB4xp67, barred by the flow's ``*xp*``
don't-use pattern, not by the specification) would halve the buffers' area; in
a placement-parasitics trial on route-13 they cut the setup slack at SS from
10.3 to 1.8 ps, and they were not tried in a layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - power (mW)
     - hold buffers
     - note
   * - power-1.0
     - route-13, release 1.0
     - 103.64
     - 8,547
     - the starting point
   * - power-14
     - route-14, gated RTL
     - 97.62
     - 10,503
     - scan chain 7 broken
   * - power-16
     - route-16, chains down the tree
     - 97.42
     - 8,289
     - its ECO missed setup
   * - power-17
     - route-17, setup margins of 30 ps
     - 97.96
     - 9,263
     - release 1.1's frozen design
   * - power-17e
     - ECO of route-17
     - 99.11
     - 9,276
     - release 1.1's ECO database
   * - power-16h
     - route-16h, hold after global route only
     - 97.53
     - 7,752
     - not kept

Not measured: glitch power, and the macros' own power, which stays at the
specification's figures. The hold-buffer breakdown was made on route-13 alone.
