Kit update ECO
==============

The ASAP7 kit is updated after the RTL freeze of the block. The update bans
some standard cells and raises wire capacitance, and the block is carried
through it by an ECO on the frozen routed database. The update is applied at
build time from the installed kit into ``build/kit``, and no kit file is kept
in the repository.

Kit update
----------

``make kit-update`` runs ``scripts/kit_update.py``, which writes:

.. list-table::
   :header-rows: 1

   * - file in ``build/kit``
     - contents
   * - ``banned_cells.txt``
     - the banned cells, one a line, grouped by the rule that bans them
   * - ``dont_use.tcl``
     - the Tcl list ``kit_banned_cells``, which the ECO adds to the flow's
       don't-use list
   * - ``lib/*.lib``
     - every cell Liberty file of the R, L and SL thresholds at SS, TT and FF
       in ``lib/NLDM``, decompressed, with ``dont_use : true;`` added to each
       banned cell
   * - ``setRC.tcl``
     - the placement RC with the new capacitance
   * - ``rcx_patterns.rules``
     - the extraction rules with the new capacitance

The Liberty copies are 73 files: the five cell groups (AO, OA, SIMPLE, INVBUF,
SEQ) at three thresholds and three corners, the second RVT FF release of the
SIMPLE group, and the 27 views of the multi-bit flops. They differ from the
kit only by the added lines, 213 in all. The DRC and LVS decks, the LEF and
the GDS of the kit are unchanged.

The script stops with status 1 and writes nothing when it cannot read an
input: a Liberty group left open, a statement it cannot parse, a function of
a pin that is not an input of the cell, a line of the placement RC or the
rules file that it does not know, a table row that is not four numbers, or a
metal layer missing from either file. A rule that bans no cell stops it as well.
``make kit-update-selftest`` requires status 1 and the expected message on
each faulty input in tests/cases (``kit_unclosed.lib``, ``kit_no_buffer.lib``,
``kit_no_metal7.rules``, ``kit_short_row.rules``, ``kit_setrc_no_m4.tcl``).

Banned cells
~~~~~~~~~~~~

The banned cells are derived from the Liberty files. No cell name is typed
into the script.

A cell has three input groups when its output function is a flat AND-OR-INVERT
or OR-AND-INVERT form with three groups. The script evaluates the ``function``
of a single-output combinational cell as a truth table, whatever way the kit
writes it (the kit writes AOI211 as ``(!A1 * !B * !C) + (!A2 * !B * !C)``).
The complement of an AOI output is a sum of products in the positive inputs.
Its prime implicants are the groups, and they must share no input and cover
every input. An OAI cell is tested in the same way on its output with every
input inverted. A form whose groups are all single inputs is a NAND or NOR
gate and is not counted. AOI211 has the groups (A1, A2), B and C.

The nested cells A2O1A1Ixp33 (Y = !(((A1 & A2) | B) & C)), A2O1A1O1Ixp25,
O2A1O1Ixp33 and O2A1O1Ixp5 are not three-group cells. Their functions
alternate AND and OR over three levels, so the prime implicants of the
complement share an input (A1 A2 C and B C for A2O1A1Ixp33), and no flat
AND-OR-INVERT or OR-AND-INVERT form of three groups exists. They are not
banned. They are also unused already, because the flow's don't-use list
(``*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFF*``) excludes every
``xp`` cell. The non-inverting AO and OA cells (AO211x2, OA211x2 and the like)
are not AOI or OAI cells and stay allowed.

The drive level of a buffer, inverter or scan flop is the ``max_capacitance``
of its output pin. The kit gives it in steps (23.04, 46.08, 92.16, 184.32 fF
and up) that match the load range of each cell's delay tables, so it groups
cells into drive classes that the library itself states. Cells of one step
tie and are banned together. A drive resistance from the delay tables would
split cells of one class by a few percent (HB1xp67 and HB4xp67 at 6.46 and
6.68 kohm at SS). It confirms the order of the classes, since every banned
cell is weaker than every cell of the first allowed class (BUFx3 1.45 kohm
against BUFx4 1.09 kohm, INVx1 4.35 kohm against INVx2 2.19 kohm). The SLVT
cells are ranked at each corner separately, and the three corners give the
same list.

.. list-table::
   :header-rows: 1

   * - rule
     - banned cells
     - flow's don't-use list already
   * - AOI and OAI with three input groups, R, L and SL (60 cells)
     - AOI211x1, AOI211xp5, AOI221x1, AOI221xp5, AOI222xp33, AOI311xp33,
       AOI321xp33, AOI322xp5, AOI331xp33, AOI332xp33, AOI333xp33,
       OAI211xp5, OAI221xp5, OAI222xp33, OAI311xp33, OAI321xp33,
       OAI322xp33, OAI331xp33, OAI332xp33, OAI333xp33
     - every cell but AOI211x1 and AOI221x1 at L and SL
   * - SLVT buffers (Y = A), two smallest drive levels
     - HB1xp67, HB2xp67, HB3xp67, HB4xp67 (23.04 fF), BUFx2, BUFx3 (92.16 fF)
     - the HB cells
   * - SLVT inverters (Y = !A), two smallest drive levels
     - INVxp33, INVxp67 (23.04 fF), INVx1 (46.08 fF)
     - INVxp33, INVxp67
   * - SLVT scan flops, smallest drive of each family
     - SDFHx1 (rising edge), SDFLx1 (falling edge), both 46.08 fF
     - both, but scan insertion places SDFHx1 by name

The hold buffers are buffers by their function (Y = A), and CKINVDC cells are
inverters (Y = !A), so both are ranked with the others. No CKINVDC cell is at
a banned level. A scan flop is a cell with a storage group and pins SE and SI,
or with a ``test_cell`` group (the kit has none). A family is the scan flops
of one clock edge, next-state function and output function.

Banned instances of the frozen netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kit-counts KIT_NETLIST=build/pnr/final.v`` writes
``build/kit/banned_counts.txt``. The counts below are of build/pnr/final.v of
run route-12 (commit 0ec21e7), which has 221,164 instances, fill included, and
97,784 without fill, decap and taps. Banned cells that do not appear are left
out of the table.

.. list-table::
   :header-rows: 1

   * - cell
     - instances
   * - AOI211x1_ASAP7_75t_L
     - 11
   * - AOI211x1_ASAP7_75t_SL
     - 4
   * - AOI221x1_ASAP7_75t_SL
     - 2
   * - BUFx2_ASAP7_75t_SL
     - 81
   * - BUFx3_ASAP7_75t_SL
     - 422
   * - INVx1_ASAP7_75t_SL
     - 1,981
   * - SDFHx1_ASAP7_75t_SL
     - 229
   * - total
     - 2,730

Of the SDFHx1_ASAP7_75t_SL instances, 205 are pass-through flops, which must
keep their place. SDFHx1_ASAP7_75t_L has the same footprint (1.35 um), while
SDFHx2_ASAP7_75t_SL is 1.404 um wide.

Wire capacitance
~~~~~~~~~~~~~~~~

Capacitance rises by 10% on M1 to M3 and by 6% on M4 to M7. Resistance, vias
and the M8 and M9 figures are unchanged.

In the placement RC, the ``-capacitance`` of each ``set_layer_rc -layer`` line
of M1 to M7 is scaled. The file has no M8 or M9 line. The averages of
``set_wire_rc`` are scaled as follows:

- ``-signal`` by 1.0732, the ratio of the summed capacitance of the signal
  layers (M2 to M7, ``signal_layers`` of the flow settings) after and before
  the update. M1 is left out because its kit figure (1e-10) is a placeholder.
- ``-clock`` by 1.06, because every clock layer (M4 to M7) takes that factor.
  The flow sets the clock figure from M5 after it reads the file, and M5 gets
  the same factor.

The extraction rules file is read as sections ``Metal N FAMILY`` (OVER, UNDER,
OVERUNDER, DIAGUNDER, RESOVER), each with a ``WIDTH Table`` line and tables
such as ``Metal 2 OVER 1``, ``Metal 2 OVER 1 UNDER 3`` or
``Metal 2 DIAGUNDER 4``. A table is a ``DIST count C width W`` line, C rows of
four numbers and ``END DIST``. In the OVER, UNDER, OVERUNDER and DIAGUNDER
tables the columns are spacing, coupling capacitance, fringe capacitance and
resistance, so columns 2 and 3 are scaled. In the RESOVER tables the first
three columns are spacings and the fourth is resistance, so those tables are
left alone. The factor follows the layer of the wire itself (N), not that of
its neighbours. Metal 8, Metal 9 and Metal 10 (the pad layer) are copied
unchanged, and the script stops if any of Metal 1 to Metal 9 has no table.

Extraction of the route-12 layout with both rules files gave 216.4 pF of net
capacitance against 202.0 pF with the kit's rules (7.1% more) and the same
total resistance.

Checks
------

Three checks compare the ECO layout (``ECO_DEF``, by default
``build/eco/final.def``) with the frozen one (``FROZEN_DEF``, by default
``build/pnr/final.def``). They read the COMPONENTS and PINS sections of both
DEF files, and each ends with a line ``pass KEY ...`` or ``miss KEY ...``. The
exit status is 0 on a pass, 1 on a miss and 2 when the check cannot measure (a
missing file or section, a line it cannot parse, a count that differs from the
section's header, a master in no LEF file). ``make eco-checks`` runs all three
and fails after them if any missed or could not run. Reports go to
``build/eco_checks``.

.. list-table::
   :header-rows: 1

   * - target, key
     - compares
     - limit
   * - ``eco-banned``, ``eco_banned``
     - masters of the ECO layout against ``build/kit/banned_cells.txt``
     - no banned instance
   * - ``eco-changes``, ``eco_changes``
     - instance names and masters of both layouts
     - 5% of the frozen instances added, removed or resized
   * - ``eco-fixed``, ``eco_fixed``
     - die area, macros, pass-through flops and pins of both layouts
     - nothing moved or changed

The change count leaves out fill, decap and tap cells (masters ``FILLER*``,
``DECAP*`` and ``TAPCELL*``) from both layouts, and its denominator is the
number of the remaining frozen instances, macros included. A frozen instance
whose master is banned is replaced, not changed, whether the ECO keeps its name
with a new master or removes it. A new instance named
``<frozen name>_eco<N>`` after a replaced instance is its replacement. Every
other difference counts once: an instance only in the ECO layout is added,
one only in the frozen layout is removed, and one in both with another master
is resized. A moved instance is not a change.

The fixed objects are every macro (LEF class BLOCK), every instance matching
``passthru_pattern`` of the flow settings (the 1,152 pass-through flops, as
nothing else matches), and every pin. An instance must be present with its
frozen location and orientation, and its master may change. A pin must keep
the layer and rectangle of every shape, its location and its orientation, and
no pin may be added. The placement status is not compared.

``make eco-checks-selftest`` writes cases from the frozen layout with
tests/cases/eco_faults.py. The clean case has every banned instance replaced
(SLVT cells by their LVT twin, three-group gates alternately renamed or
replaced by two ``_eco`` cells), and each faulty case changes one thing in it.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - status required
   * - clean
     - all three
     - 0
   * - frozen layout itself
     - ``eco_banned``
     - 1
   * - one scan flop back at SDFHx1_ASAP7_75t_SL
     - ``eco_banned``
     - 1
   * - 4.5% of instances swapped from LVT to SLVT
     - ``eco_changes``
     - 0
   * - 6% of instances swapped from LVT to SLVT
     - ``eco_changes``
     - 1
   * - a RAM 0.27 um west
     - ``eco_fixed``
     - 1
   * - a pass-through flop one site east
     - ``eco_fixed``
     - 1
   * - ``pt_out[7]`` two M7 tracks east
     - ``eco_fixed``
     - 1
   * - ``reg_req`` from M5 to M7
     - ``eco_fixed``
     - 1

The checks do not judge timing, routing or the function of the replacements,
which are left to the ECO's sign-off.

Method
------

The ECO works on the frozen routed database, which ``ECO_START`` names
(``build/pnr/routed.odb`` by default, the frozen design as routed before the
flow mends its supply grid) and make copies to ``build/eco``, so that a later
run of the flow does not change the ECO's start. The ECO mends its own grid in
the same way before its final stage. It does not start from the mended
database, because its router wires the touched nets around the grid's shapes:
started from route-22's mended grid in a trial, it wired 2,981 nets otherwise
than eco-21, and B0's base no longer matched its digest. ``make eco`` runs five
stages, each a script in ``eco/`` that reads the database of the stage before
with the updated SS and FF Liberty, the updated placement RC and the functional
constraints, and saves its own database. A stage is redone only when the
content of its script, the flow settings, a file of ``build/kit``, a hook file,
the constraints or its input database changes. ``make eco-route`` stops after
the route, and ``make eco-clean`` removes ``build/eco``.

.. list-table::
   :header-rows: 1

   * - stage
     - saves
     - changes
   * - ``eco_swap``
     - ``eco_swap.odb``
     - removes the fillers, replaces every banned instance and legalizes the
       replacements
   * - ``eco_repair``
     - ``eco_repair.odb``
     - repairs slew, capacitance, setup and hold by sizing and buffering, then
       legalizes the new and resized cells
   * - ``eco_route``
     - ``eco_route.odb``
     - routes the touched nets again, repairs on extracted wires where a margin
       is missed, places the fillers and writes ``reports/route_summary.rpt``
   * - ``eco_grid_fix``
     - ``eco_grid_fixed.odb``
     - mends the supply grid in M8 and V8 where an M9 strap lies over a
       macro's body and over the rows beside it, with flow/grid_fix.tcl (the
       design plan, section Clock tree and power, says how)
   * - ``eco_final``
     - ``final.odb``
     - writes ``final.def``, ``final.v`` and ``final.spef``, reads the
       constraints again on the extracted wires (the port budgets' reference
       register is taken when they are read), then writes ``final.sdc``,
       ``reports/final_timing.rpt`` and ``reports/eco_changes.rpt``, after
       which make merges ``final.gds``

Each stage prints the worst setup and hold slack of both corners and the cell
counts against the start, and its log and run time are kept in
``build/eco/logs``. A stage that fails stops make with the tail of its log.

Replacements
~~~~~~~~~~~~

A banned buffer or inverter takes the next allowed drive of the same family and
threshold, and a banned scan flop the next allowed drive of its family (for
example BUFx3 to BUFx4, INVx1 to INVx2 and SDFHx1 to SDFHx2, all SLVT). The
swap keeps the instance, its name and its connections.

The next drive is wider. It is taken where the added sites are free on the
right of the cell, or on its left for a cell that may move. Elsewhere the cell
takes the allowed twin of the same footprint at the next threshold (SLVT to
LVT). A pass-through flop must keep its place, and any other cell would be
moved far by the legalizer, because the unchanged cells around it are locked.
On an earlier frozen database, replacements without the twins moved by up to
14.7 um (87 of them by more than 12 rows), and the routed setup slack before
repair was -21.9 ps against -2.3 ps with the twins.

A three-group AOI or OAI cell is replaced by two cells of two groups each. An
inner cell combines some groups, and the output cell combines its output
``h`` with the remaining groups. Both take the smallest allowed drive at the
threshold of the original. The output cell keeps the original instance name
and output net, and the inner cell and the net ``h`` are named
``<original>_eco1``.

.. list-table::
   :header-rows: 1

   * - shape
     - function
     - inner cell
     - output cell
   * - AOI211
     - !((A1 & A2) | B | C)
     - AND2 (A1, A2)
     - NOR3 (h, B, C)
   * - AOI221
     - !((A1 & A2) | (B1 & B2) | C)
     - AO22 (A1, A2, B1, B2)
     - NOR2 (h, C)
   * - AOI222
     - !((A1 & A2) | (B1 & B2) | (C1 & C2))
     - AO22 (A1, A2, B1, B2)
     - AOI21 (C1, C2, h)
   * - OAI211
     - !((A1 | A2) & B & C)
     - OR2 (A1, A2)
     - NAND3 (h, B, C)
   * - OAI221
     - !((A1 | A2) & (B1 | B2) & C)
     - OA22 (A1, A2, B1, B2)
     - NAND2 (h, C)
   * - OAI222
     - !((A1 | A2) & (B1 | B2) & (C1 | C2))
     - OA22 (A1, A2, B1, B2)
     - OAI21 (C1, C2, h)

The other three-group shapes exist only at ``xp`` drives, which the flow's
don't-use list excludes. A banned cell that no rule covers stops the stage.

Repair and route
~~~~~~~~~~~~~~~~

The don't-use list of every repair is the flow's ``dont_use_cells`` with
``kit_banned_cells`` added. Before the route, the nets that keep their wires
are timed on those wires, extracted with the updated rules, and the nets
without wires on their global routes, with estimates scaled to the same rules.
After the route every net is extracted.

.. list-table::
   :header-rows: 1

   * - margin
     - ps
   * - setup, repair target
     - 10
   * - setup, routed, below which a repair round runs
     - 5
   * - hold, repair target and routed
     - 5

The flow's own margins are sized for the closure of the frozen design against
the update and are not used. Since release 1.3 the hold repair pads only the
ends that miss the 5 ps margin, and may use the kit's delay cells and the RVT
buffers, as the flow's hold repair does (runs/hold_repair.rst); at 2 ps the
sign-off read a flop-to-macro path 2.9 ps worse than the flow. The routed setup margin covers the sign-off's
extraction, which read about 4 ps less slack than the flow's on the frozen
design. The route stage runs at most three rounds of repair, and a round that
takes the worst miss less than 0.5 ps closer ends them.

A touched net is one whose pins differ from the start, or that reaches a cell
with another name, master or place than at the start. Its wires are removed,
it gets a new global route in an incremental session, and the detailed route
follows. Where the router stops on a pin without an access point (DRT-1231),
the nets that it names lose their wires as well and the route runs again.

What the ECO keeps
~~~~~~~~~~~~~~~~~~

The macros, the port pins, the taps and the pass-through flops keep their
places. A pass-through flop may change master only in its place, and repair
does not resize it. Every unchanged placed cell is locked around each
legalization, and the repairs are told to move no cell, so only new and
resized cells move. A cell that keeps its master but was moved all the same is
put back at its start place before legalization. The report ``reports/eco_changes.rpt`` counts
swapped, replacement, resized, added and removed cells against the start in
the same way as the checks above.

The ECO's sign-off
------------------

signoff/knickpoint_tl_eco.toml includes the same locked limits as the frozen
design's configuration, reads the updated Liberty and extraction rules of
``build/kit``, and freezes the ports, pins, pin order, outline and clock tree
of the frozen final database. Run signoff-eco-1 was its first whole run, on
eco-1 rebuilt on the rebuilt route-13 (``signoff run
signoff/knickpoint_tl_eco.toml --record``, whose figures are in
runs/signoff.csv):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed    setup +16.7 ps, hold +6.8 ps
   PASS  corners      17 of 17 items passed
   PASS  electrical, clocks, crossings, equiv, rtl, gatesim, power, routing, drc, lvs
   OPEN  ir           fail drop/VDD: 7.6834 % (at most 3), 53.8 mV at u_cmd_table.g_bank[3].u_bank.u_macro
                      fail drop/VSS: 7.6963 % (at most 3), 53.9 mV at u_cmd_table.g_bank[2].u_bank.u_macro
   SIGNOFF OPEN knickpoint_tl_eco (not signed off): 28 passed; open: ir

The one open item is the frozen design's: the analysis's resistor network
leaves out the M9 strap at each macro's edge, and the ECO keeps the grid
(runs/closure.rst). ``make macro-drop-eco`` stands in with 17.6 mV on VDD and
18.4 mV on VSS at the macros' pins, and the cells read at most 15.0 and
16.1 mV. The sign-off's setup slack at SS (+16.7 ps) is 5.5 ps above the
flow's +11.2 ps; its power is 104.9 mW, 1.2 mW above the frozen design's, and
its clock skew 38.4 ps.

Release 1.1
-----------

Release 1.1 runs the same stages, unchanged, on its own frozen design,
route-17. The kit update swapped 2,695 banned instances, and the repair left 31
other changes (18 resized and 13 added cells, 0.03% of 96,190). No macro,
pin or pass-through flop moved, and the pin order matches doc/pin_order.csv.
The flow's figures at the end are +10.2 ps of setup at SS and +7.3 ps of hold
at FF, and the sign-off's power check reads 99.11 mW (run power-17e). The
first gated layout, route-16, closed at 17.5 ps, and the same stages left its
ECO 6.3 ps short of setup, which is why release 1.1 repairs setup to a 30 ps
margin (runs/power.rst). The whole ECO sign-off of release 1.1 has not been
run yet.
