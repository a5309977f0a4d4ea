Grid crossings: full M8 to M9 crossings for release 1.2
=======================================================

Release 1.1 left the static drop (``ir``) open under 'tool:' rows, because the
sign-off's drop analysis joined each M9 strap's nodes in order of position and
broke a strap wherever via nodes off its centre line lay beside a stretch with
centre-line nodes only. The M8 straps of route-17 end at each macro's halo,
wherever that falls, and the stacks to the rails and to the macros' bars sit
on the part of the M9 strap that lies over their rail or bar. Release 1.2
gives every M8 strap that reaches an M9 strap of its net a full crossing and
puts every M8 to M9 via on its strap's centre line.

The vias of route-17
--------------------

``scripts/grid_vias.py`` sorts every V8 via of VDD and VSS in a DEF by what it
joins to the M9 strap and, for a via that covers only part of the strap or
lies off its centre line, by where the shape below it ends. It was run on
route-17 as rebuilt from commit 85dc499 (run route-17r, whose flow figures are
route-17's: +22.6 ps setup, +6.4 ps hold, overflow 119, 33,353 um2). The "full"
column is the cut count of a full, centred via of the same kind.

.. list-table::
   :header-rows: 1

   * - joins
     - where the shape ends
     - cuts
     - full
     - vias
   * - M8 strap
     - full, centred
     - 14
     - 14
     - 18,666
   * - M8 strap
     - macro halo
     - 3, 4, 7, 9, 12
     - 14
     - 176, 176, 68, 282, 358
   * - M8 strap
     - macro edge
     - 7
     - 14
     - 2
   * - stack to a macro bar
     - full, centred
     - 2
     - 2
     - 6,478
   * - stack to a macro bar
     - macro edge
     - 1, 2
     - 2
     - 120, 580
   * - stack to rails
     - full, centred
     - 2
     - 2
     - 18,886
   * - stack to rails
     - macro halo
     - 2
     - 2
     - 891
   * - stack to rails
     - macro edge
     - 1, 2
     - 2
     - 2, 2

In all, 2,657 of the 46,687 vias are partial or off their strap's centre line,
every one of them at a macro. None lies at the die's edge, because the grid
builder ends the M8 straps there on the last M9 strap of their net. The via
named in release 1.1's rows, at (206.88, 107.055) at the south edge of
command-table bank 3, is a full, centred 14-cut crossing in route-17. The
network broke there because the strap's vias further north, the bank's bar
stacks, have 2 cuts on the centre line, while the crossings to the south have
cut columns 0.513 to 0.741 um off it.

The change
----------

``flow/pdn_crossings.tcl`` runs after the grid builder in the power grid stage
(commit 3d33e5b). It runs each M8 strap end that lies inside an M9 strap of
its net on to that strap's far edge, replaces each partial via there by the
full 14-cut crossing, moves every stack's top via to its strap's centre line
with a 40 nm M8 wire to the stack's pad, and, with ``macro_stacks_full_width``
set, tops every macro stack with the 14-cut crossing via, so that every via on
an M9 strap has the same cut columns. Widths, pitches, M9 positions and every
stack stay as they were, and no via loses a cut. Each new M8 shape is held at
the layer's spacing from the other net, and the stage stops if one is not.
The stage's log for route-18::

   pdn crossings: 1062 m8 ends run across their strap, 2657 vias centred, 7180 macro stacks widened,
     0 macro stacks left at two cuts, 0 crossings given a via

``check_power_grid`` passed on both nets, and the floorplan check gained the
rule (no M8 strap end inside an M9 strap of its net, every M8 to M9 via
centred with the strap's full width, cuts across the whole strap on an M8
strap). On route-17r's placed grid it failed with 478 and 584 ends inside a
strap and 1,182 and 1,475 vias off centre on VDD and VSS, and it fails on the
three grid faults of tests/cases/floorplan_faults.tcl.

The grid of route-18 (commit 3d33e5b) and of its ECO, eco-18:

.. list-table::
   :header-rows: 1

   * - joins
     - where
     - cuts
     - vias
   * - M8 strap
     - full, centred
     - 14
     - 19,761
   * - stack to a macro bar
     - full, centred
     - 14
     - 7,145
   * - stack to rails
     - full, centred
     - 2 (14 on 2 stacks beside a macro's halo)
     - 19,781

No via is partial or off centre. The 33 vias that moved from the bar stacks'
row to the M8 straps' are bar stacks that an extended M8 end now passes
through.

Layout
------

.. list-table::
   :header-rows: 1

   * - run
     - setup (flow)
     - hold (flow)
     - overflow after repair
     - router markers
     - design area
   * - route-17r
     - +22.6 ps
     - +6.4 ps
     - 119
     - 0
     - 33,353 um2
   * - route-18
     - +19.2 ps
     - +5.6 ps
     - 105
     - 0
     - 33,302 um2
   * - eco-18
     - +8.5 ps
     - +6.3 ps
     - not judged
     - 0
     - 33,344 um2

``make layout-reports`` on route-18 (run lay-18) read 62.9% utilization in the
freeze outline, 17.1% SLVT cells (14.5% of area), the 576 pass-through bits
aligned and port registers within 26.8 ps of their register mean.

The ECO of route-18 made 296 other changes (0.31%, limit 5%), against 31 on
route-17, with no banned cell left and no macro, pin or pass-through flop
moved (``make eco-checks``). Opens and antennas were 0 on both databases
(``make route-gate``, ``make eco-route-gate``).

``signoff run --only power,slack --record`` on route-18 (run side-18) and
eco-18 (run side-18e) renewed those figures in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - database
     - power, TT, workload
     - setup, worst of both modes and three corners
     - hold
   * - route-17 (signoff-6)
     - 97.96 mW
     - +23.5 ps
     - +6.3 ps
   * - route-18 (side-18)
     - 97.73 mW (98.4 mW allowed)
     - +21.7 ps (15 ps needed)
     - +5.9 ps
   * - ECO of route-17 (signoff-6)
     - 99.11 mW
     - +16.9 ps
     - +7.2 ps
   * - eco-18 (side-18e)
     - 98.96 mW (99.6 mW allowed)
     - +12.7 ps
     - +6.5 ps

The drop analysis
-----------------

``signoff run --only ir`` ran on route-18 (run ir-3, 690 s) and eco-18 (run
ir-3e, 661 s), each with its own output folder.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - ``make macro-drop`` at the macros' pins
   * - signoff-6, route-17
     - 53.5 mV
     - not kept
     - 18.8 mV
   * - ir-3, route-18
     - 14.9 mV at a hold buffer (35.667, 167.13)
     - 15.1 mV at a cell (136.728, 137.16)
     - 17.9 mV
   * - ir-3e, eco-18
     - 15.1 mV at the same buffer
     - 15.5 mV at the same cell
     - not run on ir-3e

Both nets pass the 3% (21 mV) bar, and the worst points are now cells, not the
register files over which release 1.1's strap pieces hung. In ir-3's current
files the strap at x 206.88 um is joined along the bank's edge: the via column
at x 207.393 um links (207.393, 107.055) to (207.393, 108.432) with 2.2 mA, and
the 83 um resistor of route-17 is gone. Resistors over 20 um on M9 fell from 37
to 15 on VDD and from 45 to 16 on VSS, and 8 on each net carry current.

The network is still not joined along every strap. A strap's M9 resistors
were read for every place where no resistor of 2 um or less crosses the strap
(27 such places on VDD, 32 on VSS in ir-3), and two kinds remain:

* Beside the bump feed points. The sign-off gives each feed point a 1.6 um
  square pin, whose nodes lie across the strap's width at x c - 0.741, c -
  0.285, c + 0.171 and c + 0.627 um. On the strap at x 21.28 um the node
  (21.28, 134.0) joins only the feed node (21.451, 133.515), nothing joins the
  via nodes at y 134.055 to those below, and the strap up to y 188.688 is fed
  by one resistor from (21.793, 188.688) back to (21.907, 133.515) with 0.36 mA.
  On VSS the same holds on eight straps from y 129.465, for example
  (69.793, 188.304) to (69.907, 129.465) with 0.26 mA. The resistors between
  two feed nodes (for example (21.907, 21.504) to (21.907, 125.415)) carry no
  current.
* In the channel between the north replay RAM and the read buffer's bank 0
  high RAM (x 34.3 to 44.3 um), the grid builder draws no M8, since a row's
  piece there would cross only one M9 strap of its net. The strap at x 40.48
  um has there only the stacks to the rails, with centre-line nodes, and
  (40.48, 141.2) joins (40.993, 141.075) but not (40.48, 142.0). The stretch up
  to y 190 is fed by one resistor from (40.48, 190.0) to (40.993, 141.075) with
  0.46 mA. The worst VDD cell of ir-3 lies in this channel.

Both kinds feed a stretch of strap from one end where the layout feeds it
along its length, so the items stay in tb/pending under their 'tool:' rows,
with these nodes and figures. The first kind follows from the sign-off's own
feed pins and cannot be designed out of the grid. The second could be, by
drawing the M8 pieces that the grid builder drops in such channels, and was
not built for this release.

What was tried
--------------

The change was worked out on route-17's power grid database with the
analysis run by hand on a uniform load of 1 uW a cell (a scratch study, not
kept), counting M9 resistors over 20 um on VDD and VSS:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - route-17
     - 34
     - 33
   * - M8 ends across their strap, vias centred
     - 31
     - 29
   * - and macro stacks topped with 14 cuts
     - 3
     - 0
   * - and the channels' dropped M8 pieces drawn (176 crossings)
     - 2
     - 0

Full crossings alone left the network nearly as it was, because the bar
stacks' 2-cut vias still formed a centre-line stretch beside the crossings'
off-centre columns. The widened stacks are the change that mended it, and
route-18 has the first two steps and the widened stacks. The study had no
feed points, so it could not show the first kind of break above.

Signoff-7: release 1.2 from a clean checkout
--------------------------------------------

``make signoff`` on a clean clone of commit c886e13, with an empty build
folder and HOME and four threads, started at 06:32 and ended at 08:23. It
rebuilt route-18 bit for bit (final.def and final.odb equal to the working
build's) and eco-18 (296 other changes, as before), and every project check
passed, among them the floorplan check with the grid rule, ``make
bench-gates``, ``make macro-drop`` (17.9 mV) and ``make macro-drop-eco``
(18.1 mV). Both whole sign-offs passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 928 s
         note: nothing fails under the pending row knickpoint_tl:ir:drop/VDD in signoff 1.6d: remove the row if its fault is mended
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS knickpoint_tl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS knickpoint_tl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen design read 97.73 mW, setup +21.7 ps and hold +5.9 ps, slew at most
275 ps and port-register skew 26.0 ps; the ECO 98.96 mW, +12.7 ps, +6.5 ps,
288 ps and 26.9 ps. Mutant 17 survived as in run mut-1.2 (29 of 30 and 20 of
20), and coverage read 99.7% of lines and 98.5% of branches. The ``ir`` rows
stay in tb/pending because of the one-ended stretches above, although the
sign-off's note says nothing fails under them.
