Release 1.4 sign-off
====================

Release 1.4 is commit ea3fd53, stepping A0: route-20 and its kit-update ECO
eco-20, with 82 spare groups and the stepping ties. ``make signoff`` ran on a
clean clone of ea3fd53 at four threads (run signoff-9, 16:57 to 19:09). It
rebuilt route-20 bit for bit (final.def and final.odb equal to the
development build's) and eco-20 to the committed base digest. These are short
excerpts of the sign-off's own output; the whole logs stay in the build
folder.

The frozen design's whole sign-off in signoff-9 was killed by the kernel's
out-of-memory killer 25 minutes in, together with two release runs, when a dry
run of ``make signoff-run`` was started by mistake in the development build:
under ``make -n`` the recipe's sub-makes and its sign-off calls still ran, and
three whole sign-offs with their timers shared the 47 GB. That run was
stopped by its process group. The frozen design's verdict therefore comes from
the release run below, on signoff-9's build and from a checkout of ea3fd53,
which runs every check of the whole sign-off under the release bars. Of the
project's checks in signoff-9, every one passed except ``make macro-drop``,
which reads the killed run's drop files and stopped unread.

Signoff-9, ECO (eco-20)
-----------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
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
   PASS  frozen       5 of 5 items passed
   PASS  corners      17 of 17 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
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
   SIGNOFF PASS knickpoint_tl_eco: 31 passed; not applicable: antenna, levels, faults

Project checks of signoff-9, as printed:

.. code-block:: text

   a0-digest-check: the base of build/eco/final.def and build/eco/final.gds matches eco/a0_base.digest
   pass eco_changes 7 changed instances, 0.01% of 90197 (limit 5%)
   pass eco_fixed 0 of 18 macros, 0 of 1152 pass-through flops, 0 of 1320 spare cells, 0 of 3443 pins moved or changed
   pass spares 1320 spares in 82 groups at 82 of 82 grid points, 1.02% of cell area, largest distance 54.5 um (bar 60.0 um), 0 faults
   pass clock_skew port registers off their register mean by at most clk 23.2 ps, reg_clk 1.4 ps (limit 30 ps)
   pass hold cells' area 219.2 um2 (limit 346.2 um2)
   macro-drop: pass, worst 17.7 mV at the macros' pins, limit 21.0 mV   (ECO)
   signoff: not passed: signoff:knickpoint_tl macro-drop

Release run, frozen design (route-20)
-------------------------------------

``signoff run signoff/knickpoint_tl.toml --release`` on signoff-9's build,
from a checkout of ea3fd53, with four cores (run release-1.4, 19:09 to
20:10):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS knickpoint_tl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run's drop files, read by the project's estimate at the macros' pins
(scripts/macro_drop.py, as ``make macro-drop`` runs it; run md-1.4):

.. code-block:: text

   macro-drop: pass, worst 17.7 mV at the macros' pins, limit 21.0 mV

Release run, ECO (eco-20)
-------------------------

``signoff run signoff/knickpoint_tl_eco.toml --release`` on signoff-9's build,
from a checkout of ea3fd53, with four cores (run release-1.4, 20:10 to 21:10):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      17 of 17 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS knickpoint_tl_eco: 31 passed; not applicable: antenna, levels, faults
