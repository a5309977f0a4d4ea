Release 1.6 runs
================

Release 1.6 is stepping B0, a new layout of every layer with three faults of
A0 and A1 corrected and A1's time-out setting in the RTL. These are the runs
that decided it, with short excerpts of the testbench's and the sign-off's own
output.

Faults and their checks
-----------------------

Each check was committed before its correction and run against the RTL
without it. Runs of the testbench in Verilator, ``make -f tb/tb.mk
bench-NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - before the correction
     - after
   * - ``credits``
     - ``TX_TEMPLATE_EN`` written 0 and 0x7F00 reads 0x8003 and 0xFF03, and a
       one-line read then completes with its R and the host's credits come
       back
     - reads 0x0000 and 0x7F00; the read still outstanding after 3,000 cycles
       with 9 stream words waiting; the host short of 2 command credits
     - pass
   * - ``regs``
     - ``RX_ERRORS`` just after 140 dropped chunks, and after a clear that
       follows them
     - 0x003B0000 (59) and 0x00510000 (81)
     - 140 and 0
   * - ``ecc``
     - 40 single-bit table errors, read and write checks meeting in the same
       cycles
     - 35 counted
     - 40
   * - ``banks``
     - slots per flit and lines per cycle in the 300 cycles after a stall
       that filled the read buffer, read data on even cycles only (bars 6.9
       and 0.74), and the write buffer's drain with a line written every
       other cycle (bar 0.85)
     - 4.88 slots and 0.526 lines; drain 0.54
     - 6.97 slots and 0.751 lines; drain 1.00

Data buffers
------------

The first correction kept each line's bank in a bit and steered a write that
met a read to the other bank while that bank held at most two lines more, and
later only after a cycle without a write, since steering every such write
stopped the transmit stream in the ``credits`` and ``reset_reg`` runs, where
read data comes in every cycle. It passed the report's case (6.93 slots per
flit, drain 0.94). The review of that rule (BR-1 to BR-4 in
doc/design_review.rst) worked a case that it does not survive: writes every
other cycle leave runs of one bank, and writes in every cycle while such a run
is read make the read wait in two cycles of three. A third phase of the
``banks`` run now has read data in every cycle from 140 cycles after the
stall, and the steering rule gave 6.87 slots per flit there, with 15 flits
short (run of the ``banks`` test on a copy with that rule's store).

The store now keeps strict alternation, and a write that meets a read of its
bank waits one cycle in a hold register. Reads never wait for writes.

.. list-table::
   :header-rows: 1

   * - store
     - after the stall
     - late acknowledgements
     - read data in every cycle
     - write buffer drain
   * - alternation, the read waits (A0, A1)
     - 4.88 slots, 0.526 lines
     - 4.90, 0.523
     - not run
     - 0.54 lines per cycle
   * - steering, within two lines
     - 6.93, 0.747
     - 6.95, 0.743
     - 6.87, 0.742 (fails)
     - 0.94
   * - alternation with the hold register (B0)
     - 6.97, 0.751
     - 6.97, 0.744
     - 7.00, 0.757
     - 1.00

At two header lanes the hold register gives the same pass in ``banks``, and
the two-lane workload run receives 0.999 flits per cycle (``make -f tb/tb.mk
bench-lanes2``; its bar is 0.99). The steering rule had given 0.987 there.
Each window still holds two to four flits of fewer than seven slots, at its
start and end; they were not traced.

The hold register adds 578 flops to each buffer. The sign-off counts 80,023 cells
in the synthesized netlist, against 75,818 for A0 (runs/signoff.csv).

Layout
------

Route-21 is the flow at full size on the B0 RTL (7328e2d), four threads,
unchanged in its stages but for the settings' removed override file. It
closed in one run: no overflow left to the router (22 gcell edges after the
global route's repair), no router marker, and the flow's own slack of +31.6 ps
setup and +5.1 ps hold. Utilization rose from 62.3% to 63.7% of the freeze
outline. The ECO of it, eco-21, replaced every banned cell (2,559 swapped) with
7 other changes, and its final timing now reads the constraints again on the
extracted wires; the flow gives +11.5 ps setup and +5.2 ps hold.

.. list-table::
   :header-rows: 1

   * - figure
     - route-20 (A0)
     - route-21 (B0)
     - eco-20
     - eco-21
   * - sign-off setup at SS
     - +41.8 ps
     - +32.0 ps (slack21, rec21)
     - +21.0 ps
     - +19.6 ps (slack21e)
   * - sign-off hold at FF
     - +0.9 ps
     - +1.8 ps
     - +1.8 ps
     - +3.0 ps
   * - power at TT
     - 96.30 mW
     - 101.61 mW (rec21)
     - 97.59 mW
     - 102.9 mW (signoff-11)
   * - hold cells
     - 2,792, 219.2 um2
     - 2,691, 211.4 um2 (ht-21)
     - 2,797, 219.5 um2
     - 2,697, 211.7 um2 (eht-21)
   * - cell area (sign-off)
     - 15,204 um2
     - 15,955 um2
     - 15,238 um2
     - 15,983 um2

The worst setup path of route-21 at SS is the write buffer's RAM read into
the output skid (``u_wdb.u_store.g_bank[0].u_bank.u_high.u_macro`` to
``u_wdb.u_skid.out_data[522]``), and of eco-21 the transmit choice
(``u_pack.u_stream.head_pos[0]`` to ``u_pack.u_choice.rsp_fit[4]``). The worst
hold at FF of both is a hold register's output into a read-buffer RAM's write
data (``u_rdb.u_store.hold_data[396]`` on route-21). Paths that touch a macro
are estimates at SS and FF, since the macros' timing views are typical only.

Power
~~~~~

Route-21's power at TT is 5.3 mW above route-20's. Release 1.4's commit was
checked out in a scratch clone, route-20 rebuilt, and the sign-off's power
check run on it alone (run pow-a0): 96.3 mW, as recorded. Its instance table
against rec21's, grouped by the instances' names:

.. list-table::
   :header-rows: 1

   * - group
     - route-20
     - route-21
   * - clock tree buffers
     - 10.15 mW
     - 12.45 mW
   * - cells whose names place them in no unit
     - 23.36 mW
     - 25.30 mW
   * - ``u_rdb.u_store``
     - 0.59 mW
     - 1.15 mW
   * - ``u_wdb.u_store``
     - 0.59 mW
     - 0.87 mW
   * - all instances
     - 54.30 mW
     - 59.61 mW

The macros add 42.0 mW to both. The stores' hold registers and the second
write-data path account for the stores' share; the clock tree feeds 1,156
more flops behind two new clock gates. How often the workload loads the hold
registers was not measured.

Sign-off of the development build
---------------------------------

``signoff run signoff/knickpoint_tl.toml -j 3 --record`` on route-21 (run
rec21, 05:06 to 07:53, beside the ECO's run and later beside signoff-11). With
``--record`` the record check writes the figures and compares none. Its first
start had no merged GDS and was stopped after seven minutes; the ECO's run
started beside it was stopped with it, since both were in one process group.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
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
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS knickpoint_tl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gate-level bench (``gatesim``) took 87 minutes of the run, most of it the
replay run's two holds of 66,000 cycles with the time-out off.

Signoff-11
----------

``make signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1`` on a clean clone of
aac584e with an empty home folder (run signoff-11, 06:53 to 09:46). The
build steps rebuilt route-21 bit for bit (final.def and the synthesized
netlist equal to the development build's) and eco-21 to the committed base
digest. Every project check passed, both whole sign-offs said SIGNOFF PASS, and make ended with "signoff: every check passed and both sign-offs say SIGNOFF PASS". The frozen design's recorded figures equal rec21's. ``make macro-drop`` and ``make macro-drop-eco`` gave 18.3 mV at the macros' pins on both.

Frozen design (route-21):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS knickpoint_tl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO (eco-21):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    8 of 8 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      17 of 17 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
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
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS knickpoint_tl_eco: 30 passed; not applicable: antenna, levels, faults, record

Not run in this release: ``signoff run --release`` on either configuration,
and ``make ci`` as a whole (each of its targets ran in the development build
or in signoff-11).

