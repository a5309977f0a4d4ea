Stepping A1, metal-only ECO
===========================

Stepping A1 changes two things of the specification: a ``REPLAY_TIMEOUT`` of 0
turns the time-out replay off, and ``ID`` reads 0x4B50_0101. The RTL and
testbench changes are eco/a1.patch, which ``make a1-src`` applies to a copy of
rtl/, tb/, macros/ and constraints/ in ``build/a1/src``. A0's files are not
changed. In the replay unit the patch gates the time-out with a zero test of
the register value (``timeout_enable``), and in the register file the
stepping byte's parameter becomes 0x01, which turns bit 0's wrapper into a
tie-high cell. ``make a1-synth`` synthesizes the copy with the frozen
synthesis script as A1's reference netlist (75,800 cells).

``make a1-eco`` (eco/a1_eco.tcl) makes the change on the A0 database, eco-20,
in one stage of 21 s (run a1-eco-20, flow of this commit, on the eco-20 of
route-20). It adds, removes, moves and resizes no cell and changes no fill
(eco_changes.rpt: every count 0 of 91,544 cells). Only connections change,
and new nets are made for the new gates' outputs.

Mapping
-------

The script finds the comparison of the timer with its limit from the
``u_replay.timer_limit`` registers: the first net that every path from them
crosses is ``_054307_``, the output of the AND3 ``_109301_``. That net runs
about 84 um on M6 to the replay's start logic, so it is left as it is, and the
zero detect gates the AND3's C input (``_047280_``, its shortest wire)
instead, which gives the same function. The zero detect reads the 16 flops of
``cfg_replay_timeout`` at their inverted outputs: eight NAND2 of bit pairs,
four OR2, two AO22 used as OR2 (the second input of each pair on the group's
tie-high net) and an OA22x2 as the gate (its B2 on the group's tie-low net).
Its spares come from the four groups nearest the register and the comparison,
paired by the least wire. Bit 0 of the stepping byte moves its one load to the
tie-high cell beside it.

.. list-table:: Spares used (distance: to the farthest pin of the logic each joins)
   :header-rows: 1

   * - cell
     - group
     - joins
     - distance, um
   * - NAND2x1
     - c08r04, c08r04
     - bits 0 and 3, bits 1 and 4
     - 5.3, 7.7
   * - NAND2x1
     - c08r05, c08r05
     - bits 13 and 15, bits 12 and 14
     - 6.0, 9.5
   * - NAND2x1
     - c07r04, c07r04
     - bits 2 and 5, bits 6 and 7
     - 22.4, 29.4
   * - NAND2x1
     - c07r05, c07r05
     - bits 10 and 11, bits 8 and 9
     - 22.8, 25.2
   * - OR2x2
     - c08r05, c07r05, c07r04, c08r04
     - the NAND2 pairs of its own group
     - 1.6 to 2.0
   * - AO22x1
     - c08r04, c08r05
     - the two pairs of OR2 outputs
     - 18.7, 19.0
   * - OA22x2
     - c08r04
     - the two halves and the AND3 ``_109301_``
     - 21.7
   * - TIEHIx1
     - ``spare_id0_TIEHIx1``
     - stepping bit 0
     - 0.2

Routing
-------

Every other net (95,161) is held: its wire is drawn as special wire for the
route and given back unchanged afterwards, and the 42 touched nets are routed
on M2 and M3 alone. The router left 0 markers, opens and antenna faults on the
signal nets (``make a1-route-gate``). Nets whose A0 wire reached M4 or M5 lost
that wire, so M1 to M5 and V1 to V4 change, and V0, V5 to V9, M6 to M9 and the
pad layer are held; the sign-off's ``frozen`` check compares those layers with
A0 (signoff/knickpoint_tl_a1.toml).

.. list-table:: Changed nets (wire on M2 and M3)
   :header-rows: 1

   * - nets
     - length, um
   * - the 16 outputs of ``cfg_replay_timeout``
     - 8.7 to 35.2 each (A0: 2 to 11)
   * - ``_047280_`` (the AND3's gated input)
     - 18.3
   * - ``a1_timeout_set_0`` to ``_7`` (NAND2 outputs)
     - 1.0 to 2.4
   * - ``a1_timeout_quarter_0`` to ``_3``
     - 1.9, 18.9, 21.0, 1.9
   * - ``a1_timeout_half_0``, ``_1``
     - 2.1, 22.0
   * - ``a1_timeout_gated``
     - 19.3
   * - the eight tie nets of the four groups
     - 2.5 to 6.5
   * - ``spare_id0_H``, and bit 0's old tie net ``_036677_``
     - 0.5, and 0 (its driver alone)

Timing
------

In the stage's own timer, with the updated kit, the changed paths have 40.6 ps
of setup and 55.8 ps of hold slack at SS, and 321.4 and 23.2 ps at FF; the
worst setup path runs from ``cfg_replay_timeout[8]`` through four spares and
the AND3 to ``u_pack.u_replay.timer[15]`` (reports/a1_paths.rpt). The register
is static in operation, so these paths matter only in the cycle after a
write. Earlier trials of the mapping that took spares from farther groups put
a 58 um wire into the zero detect and missed setup by 19.6 ps; the script now
takes the four nearest groups.

The sign-off figures of A1 are in the README's A1 table, from the run named
there.

Not covered
-----------

* The script's own stops (a missing neighbouring tie, a missing tie net, a
  route that leaves markers) were seen to stop it on three faulty copies of
  A0 in a trial, but those copies are not kept as test cases.
* The spare report is not run on A1, whose used spares are no longer open at
  their outputs, so it would miss by design.
