Release 1.5 sign-off
====================

Release 1.5 is commit 8627a28, stepping A1 on the A0 base of release 1.4.
``make signoff`` ran on a clean clone of 8627a28 at four threads with four
cores for each whole sign-off (run signoff-10, from 17:56). It rebuilt
route-20 bit for bit (final.def equal to signoff-9's) and said SIGNOFF PASS
on the frozen design. It was then stopped when it reached the ECO's
build (19:31): its ECO sign-off would have repeated signoff-9's on the same
layout, and the remaining time and memory went to the release runs.
The ECO and A1 build steps and every project check of the ECO and of A1 then
ran in the same clone, target by target as ``make signoff`` runs them
(run signoff-10b), and A1's whole sign-off is its release run below. These are
short excerpts of the sign-off's own output.

Signoff-10, frozen design (route-20, built from 8627a28)
--------------------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS knickpoint_tl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Signoff-10b, the ECO's and A1's steps and checks
------------------------------------------------

In the clone of signoff-10, with the same empty environment, these targets ran
one after the other (``make TARGET THREADS=4``): kit-update, eco, views,
a0-digest, a1-src, a1-synth, a1-eco, a1-views, then kit-update-selftest,
eco-checks, eco-checks-selftest, eco-route-gate, eco-layout-reports,
equiv-eco, pin-order-check, pin-order-selftest, standalone-sdc-selftest,
eco-hold-table, a0-digest-check, a0-digest-selftest, a1-bench,
a1-bench-on-a0, a1-selftest, equiv-a1 and a1-route-gate. Every one passed.
eco-20's final.def equals signoff-9's and the development build's, and A1's
final.def and reference netlist equal the development build's. Lines of their
output:

.. code-block:: text

   a0-digest-check: the base of build/eco/final.def and build/eco/final.gds matches eco/a0_base.digest
   pass eco_changes 7 changed instances, 0.01% of 90197 (limit 5%)
   pass eco_fixed 0 of 18 macros, 0 of 1152 pass-through flops, 0 of 1320 spare cells, 0 of 3443 pins moved or changed
   pass spares 1320 spares in 82 groups at 82 of 82 grid points, 1.01% of cell area, largest distance 54.5 um (bar 60.0 um), 0 faults
   pin order: the 3441 pins of build/a1/eco/final.def match doc/pin_order.csv
   replay: fails on A0 as it must
   regs: fails on A0 as it must
   reset_both: fails on A0 as it must
   a1-selftest: a1-bench-on-a0 refused A0's testbench
   equiv: proved                      (equiv-a1, against the patched copy's RTL)
   count-gate: router_violations 0    (a1-route-gate)

Release run, A1
---------------

``signoff run signoff/knickpoint_tl_a1.toml --release`` on signoff-10's build
(A1 from signoff-10b), four cores (run release-a1, 19:37 to 20:45). Every check
that judges the design passed. The ``record`` check failed: rec-a1 had
recorded A1's figures with ``--only`` and left out the exceptions check, so
its four figures were missing from runs/signoff.csv. A run of the exceptions
check alone to record them (run rec-a1x) had not ended when this record was
written, and the release run was not repeated.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       17 of 17 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 17 items passed
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL knickpoint_tl_a1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
