Release 1.3 sign-off
====================

Release 1.3 is commit 5ae88b4. ``make signoff`` ran on a clean clone of
f1cb911 (run signoff-8), which differs from 5ae88b4 only in one test case of
the pass-through report's self-test (below). These are short excerpts of the
sign-off's own output; the whole logs stay in the build folder.

Signoff-8, frozen design (route-19)
-----------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS knickpoint_tl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Signoff-8, ECO (eco-19)
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS knickpoint_tl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Item figures, from the runs' report.json: setup +17.3 and +13.3 ps at SS
(``u_cmd_table.g_bank[1].u_bank.u_macro/rdata_out[50]`` to
``u_cmd_table.rd_info_last`` on the frozen design), hold +1.9 and +2.0 ps at
FF, slew 269 and 283 ps, port skew 25.8 and 26.4 ps at SS (bar 37.0 ps),
clock slew 23.3 ps at TT, ``ir`` 14.2 and 14.9 mV frozen, 14.6 and 15.2 mV
ECO (at most 3% of 0.7 V), power 94.947 and 96.056 mW, mutants 29 of 30 and
20 of 20, coverage 99.7% of lines and 98.5% of branches.

Project checks of signoff-8
---------------------------

Every project check of ``make signoff`` passed but one:

.. code-block:: text

   == make layout-reports-selftest
   passthru, faulty case: status 2, miss passthru not measured: no flop behind pt_in[20]
   layout-reports-selftest: a faulty case was not caught
   signoff: not passed: layout-reports-selftest

The report itself follows delay cells from a port to its flop since release
1.3, but the faulty case's own helper, which picks the flops to misplace,
still followed buffers alone and stopped at the first delay cell of
``pt_in[20]``. Commit 5ae88b4 lets it follow delay cells too. Run
selftest-13, on signoff-8's final DEF and SPEF with that case:

.. code-block:: text

   passthru, faulty case: status 1, miss passthru 575 of 576 bits aligned, 1151 of 1152 flops fixed, 1150 under their pins, 1151 ordered, 6 faults
   layout-reports-selftest: every faulty case misses

``make macro-drop`` and ``make macro-drop-eco``: 17.5 and 17.6 mV at the
macros' pins, limit 21.0 mV. ``make hold-table`` and ``make
eco-hold-table``: 274.9 and 275.2 um2 of hold cells, limit 346.2 um2.

Release bars
------------

``signoff run --release`` ran on both configurations of signoff-8's build
(in the clean clone of f1cb911), one after the other, each with its own
``--out`` (run release-1.3). A release runs every check, counts the mutants
caught by the design's own bench alone, and passes nothing with an item
open; the project's one pending row, mutant 17's, has a key of the project's
own and opens no check.

Frozen design, 13:28 to 14:21:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS knickpoint_tl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO, 14:21 to 15:12:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      17 of 17 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS knickpoint_tl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both configurations pass the release bars.

