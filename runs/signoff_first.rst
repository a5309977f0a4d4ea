First sign-off runs
===================

The sign-off command was run whole on route-7 and route-11, and in part on
route-8 and route-9, all with the RTL of c6afc5a. The design is one level, so
every timing check reads the whole flat layout. This record gives what each
run found and what was changed for the next.

Route-7, whole run
------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   ERROR equiv        yosys exited with 1: ... Cannot add cell `\scan_en_tree_0_0' because a
                      signal with the same name was already created
   FAIL  electrical   fail port_buffers: 12 ports meet logic with no buffer or pad between:
                      lrx_ack_valid, lrx_flit[163], ...
   FAIL  gatesim      fail synth/test=replay: fails from seed3: BENCH FAIL cycle 376: ltx_seq 70
                      is neither the next flit, a replay in progress nor one that a nak or
                      time-out started
   FAIL  mutants      nothing fails under the pending row knickpoint_tl:mutants:all

Timing, DRC, LVS, routing and the clock checks passed in both modes at every
corner. The netlist checks (equiv, rtl, structure, crossings), power and drop
could not read the layout's netlist, because the scan enable tree gave a buffer
and its net one name; the nets now have a suffix. The port check asked for a
buffer at every input that meets logic; the flow then gave such ports a buffer
(route-8), and held these buffers against later repair once route-9 showed that
repair had removed some. The replay run failed from the reseeded random start 3
because the testbench restarted its time-out expectation on an acknowledgement
outside the window, which the block ignores; the specification now says so and
the testbench follows it. The mutant row had become stale after the new tests.

Route-8 and route-9, partial runs
---------------------------------

.. code-block:: text

   FAIL  structure    fail unread_input: 44 unread inputs not listed: lrx_flit[20], ...
   FAIL  crossings    fail reset/rst_n: reg_rst_n to u_regs.acknowledged: stage 1 of 2
                      (u_regs.acknowledged) must feed one flip-flop of its own clock ...
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        power_mw=199.48
   FAIL  ir           drop/VDD: 34.068 % (at most 3), 238 mV at u_cmd_table.g_bank[3]...
                      drop/VSS: 34.11 % (at most 3), 239 mV at u_cmd_table.g_bank[2]...

The unread inputs are bits 63:20 of a received flit's header slot, which the
interface specification reserves; they are listed with that reason.

Synthesis had folded the test-mode bypass of the register-port reset
synchronizer into the reset logic of the handshake flops, as gates like
``OA222(!test_mode, reg_rst_n, test_mode, x, reg_rst_n, x)`` whose output
does not depend on ``reg_rst_n`` once ``test_mode`` is 0, but which a
gate-by-gate constant search cannot cut. The synchronizer is now kept as a
module in synthesis (route-11), so the bypass stays one mux.

The drop analysis read 10 to 25 mV at the standard cells (limit 21 mV, 3% of
0.7 V) at 199 mW, about 3.7 W/mm2 over the core, with the worst cells beside
the north command-table banks. The M8 straps, which carry the current across
between the vertical M9 straps, were 0.08 um wide; route-11 has them at
0.16 um. The register files themselves read 130 to 240 mV. Their supply pins
are M4 bars joined to the M9 straps by via stacks (44 stacks for VDD on bank
3, counted in the database), but the analysis reports each macro's current at
one point on M1 at its centre, where the layout has no M1. The cause of the
macro figures was not found, and no own drop analysis was made.

Route-11, whole run
-------------------

.. code-block:: text

   SIGNOFF FAIL knickpoint_tl (not signed off): 24 passed; failed: crossings, ir, drc, electrical
   PASS  slack        42 of 42 items passed     setup_slack_ns 0.017422, hold_slack_ns 0.004201
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv, rtl, lvs, routing, clocks, sdc, constrained, exceptions, power (199.463 mW)
   FAIL  crossings    rst_n reaches u_wdb.u_skid.u_out_gate.u_icg.ENA, which is no flip-flop, ...
   FAIL  electrical   slew/func/SS: 9 pins over; worst rebuffer13/A 0.3803 ns (at most 0.32)
   FAIL  drc          rule/M8.S.1: 22684 of 'Min. spacing between two M8' ...
   FAIL  ir           drop/VDD: 33.451 % (at most 3), 234 mV at u_cmd_table.g_bank[3] ...

Keeping the reset synchronizer as a module did not help: synthesis built its
bypass mux as an OA222 with the same consensus term, and now the core reset was
found behind it as well. The bypass is now an instantiated AND-OR cell
(AO22x1), held by don't-touch in synthesis and layout, with a testbench model
of the project's own. The 0.16 um M8 straps took the worst cell drop from
25.2 mV to 21.6 mV but broke M8 spacing, so they are back at 0.08 um. The
slew misses sat behind the held BUFx4 port buffers of the scan enable and
test-mode nets, which now are BUFx12f. The register files' drop did not move
with the M8 straps (234 mV against 238 mV).

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-11
   * - setup slack, sign-off (ps)
     - met, all items
     - +17.4
   * - hold slack, sign-off (ps)
     - met, all items
     - +4.2
   * - worst cell drop (mV)
     - not read
     - 21.6 (25.2 in route-9)
   * - register file drop (mV)
     - not read
     - 234 (238 in route-9)
   * - router markers, DRC deck markers
     - 0, 0
     - 0, 22,684 (M8.S.1)

Route-12, whole run
-------------------

Route-12 has the AO22 bypass gate, BUFx12f port buffers and 0.08 um M8 straps.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL knickpoint_tl (not signed off): 26 passed; failed: ir, electrical
   PASS  slack        42 of 42 items passed     setup_slack_ns 0.022967, hold_slack_ns 0.005188
   PASS  power        power_mw 201.228
   FAIL  electrical   slew/func/SS: 9 pins over; worst rebuffer14/A 0.339 ns (at most 0.32),
                      u_pack.u_stream.g_entry[2].u_gate.u_icg/SE 0.3367 ns (at most 0.32)
   FAIL  ir           drop/VDD: 34.055 % (at most 3), 238 mV at u_cmd_table.g_bank[3] ...
                      drop/VSS: 34.095 % (at most 3), 239 mV at u_cmd_table.g_bank[2] ...

The crossing check and the deck now pass. The slew misses fell from 380 to
339 ps with the stronger port buffer, but the clock gates' SE pins still miss:
the scan enable tree of the scan stage takes in only the flops' SE pins, and the
318 clock gates hang on the port's own net behind its held buffer. The next
step is a tree that takes in the clock gates too. The cells'
worst drop is 26.9 mV with the 0.08 um M8 straps, and the register files' 238
mV did not move. Both misses stand in signoff/pending with these figures; the run began before
the pending rows were written, so it ended FAIL rather than OPEN. Its figures
are recorded in runs/signoff.csv.
