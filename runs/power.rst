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

Hold repair, release 1.3
------------------------

Release 1.3 takes the hold repair down at its causes (runs/hold_repair.rst).
The same groups, from the sign-off's power check on route-18 and its ECO
(runs side-18 and side-18e) and on route-19 and its ECO (runs so-19 and
so-19e), the cells alone and then with the macros' 42.0 mW:

.. list-table::
   :header-rows: 1

   * - group
     - route-18, instances
     - mW
     - route-19, instances
     - mW
     - eco-18, instances
     - mW
     - eco-19, instances
     - mW
   * - flops whose clock runs every cycle
     - 3,474
     - 9.50
     - 3,474
     - 9.47
     - 3,474
     - 9.69
     - 3,474
     - 9.66
   * - flops behind a clock gate
     - 17,106
     - 9.60
     - 17,106
     - 9.59
     - 17,106
     - 9.67
     - 17,106
     - 9.65
   * - clock tree buffers
     - 1,656
     - 9.21
     - 1,656
     - 9.18
     - 1,656
     - 9.33
     - 1,656
     - 9.30
   * - hold buffers
     - 8,553
     - 3.62
     - 3,688
     - 0.96
     - 8,778
     - 3.73
     - 3,694
     - 0.98
   * - other buffers and inverters
     - 22,769
     - 13.67
     - 22,431
     - 13.53
     - 22,769
     - 14.18
     - 22,431
     - 14.03
   * - other logic
     - 41,531
     - 9.30
     - 41,564
     - 9.39
     - 41,569
     - 9.51
     - 41,586
     - 9.59
   * - clock gates
     - 400
     - 0.24
     - 400
     - 0.24
     - 400
     - 0.24
     - 400
     - 0.24
   * - macro cells, beside the specification's figures
     - 18
     - 0.58
     - 18
     - 0.57
     - 18
     - 0.61
     - 18
     - 0.61
   * - cells
     - 
     - 55.73
     - 
     - 52.95
     - 
     - 56.96
     - 
     - 54.06
   * - block, with the macros
     - 
     - 97.73
     - 
     - 94.95
     - 
     - 98.96
     - 
     - 96.06

The hold cells fell from 3.62 to 0.96 mW on the frozen design and from 3.73
to 0.98 mW on the ECO. Their internal power fell the most (2.48 to 0.40 mW),
since the chains have fewer and smaller cells; what is left is mostly
switching, because the pass-through and read-data chains carry new random
data every cycle. The other groups moved by 0.1 mW or less, with the
placement's small changes. The margins to the release's targets (96.7 and
97.9 mW) are 1.75 and 1.84 mW.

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
   * - side-18, side-18e
     - route-18 and its ECO
     - 97.73, 98.96
     - 8,553, 8,778
     - release 1.2's databases
   * - power-a1
     - trial a1, port registers' clocks asked of the tree
     - 98.84
     - 4,547
     - not kept: the tree rose from 9.21 to 13.21 mW
   * - power-a3
     - trial a3, delay cells and trim, both corners loaded
     - 94.76
     - 2,689
     - its input ports missed hold at FF alone
   * - power-a4
     - trial a4, leaf buffers on earlier taps
     - 94.86
     - 2,872
     - not kept
   * - power-a5
     - trial a5, the hold stage at FF alone
     - 95.02
     - 4,019
     - trimmed once
   * - so-a7
     - trial a7
     - 94.95
     - 3,658
     - failed hold at sign-off by 0.6 ps
   * - so-19, so-19e
     - route-19 and its ECO (trial a8)
     - 94.95, 96.06
     - 3,688, 3,694
     - release 1.3's databases

Not measured: glitch power, and the macros' own power, which stays at the
specification's figures. Release 1.1's hold-buffer breakdown was made on
route-13 alone; release 1.3's is in runs/hold_repair.rst for route-18,
route-19 and its ECO.
