Release 1.7 runs
================

Release 1.7 is stepping B0 with its supply grid mended in M8 and V8. The GDS
of route-21 and of eco-21 broke the kit's M8 and V8 rules on one M9 strap,
where no window of the sign-off's DRC had fallen. These are the runs that
found the faults, mended them and signed the result off, with short excerpts
of the tools' own output.

The faults
----------

The M9 strap of VSS at x 42.88 to 44.48 um lies over the west edge (x 44.334
um) of the bank-0 high RAM of each data buffer and, west of the RAMs' halo
edge at x 43.254 um, over the rows beside them. The power grid stage
(flow/pdn_crossings.tcl) ran the VSS M8 straps that end at the halo on to the
strap's far edge, topped each of the macro's stacks there with a 14-cut
crossing via and a wire from x 42.919 to 44.549 um, and centred the rail
stacks' two-cut vias with their wires from x 42.973 um. The three kinds met at
unrelated heights: the widened stacks, 140 nm high, overlapped the straps by
39 nm or stood 6 nm from a rail stack's pad, and cuts of two vias overlapped
into cuts of 40 by 79 nm.

``scripts/grid_rules.py`` measures the kit's M8, M9 and V8 rules over the
whole merged GDS, by the design rule manual's sections on M8 and M9 and on V8
and V9, each metal spacing chosen by the whole lengths of the two facing
edges. On route-21's GDS, rebuilt bit for bit from release 1.6's sources on
this machine (run gr-21)::

   grid_rules: M8.L.1 143 markers, the first at (42.919, 188.245)
   grid_rules: M8.S.1 38 markers, the first at (43.680, 185.159)
   grid_rules: M8.S.2 18 markers, the first at (44.461, 175.986)
   grid_rules: M8.S.5 35 markers, the first at (44.461, 180.669)
   grid_rules: V8.S.1-2 388 markers, the first at (43.623, 181.349)
   grid_rules: V8.W.1 300 markers, the first at (42.939, 188.315)
   grid_rules: 922 markers in 6 rules

Every marker lies between x 42.919 and 44.480 um, 447 of them at y 1.07 to
47.31 um and 475 at y 142.98 to 188.32 um, and among them are the places
reported for M8.L.1 (42.919, 4.274), (42.973, 169.017) and (44.441, 22.625),
M8.S.1 (43.680, 11.815), M8.S.5 (44.460, 1.948), V8.S.1-2 (42.939, 5.783) and
V8.W.1 (42.919, 4.204), within a nanometre of where the report puts them.

Why the sign-off did not show them:

* Its ``drc`` check runs the flow's KLayout deck on a sample of the die's 10
  um windows (116 of them in run dev-drc), and notes that the other windows
  were not read; ``--seed`` draws other windows.
* The deck's M8.S.2 (a tip beside a side, 43 nm) keeps only markers that
  touch no edge of 80 nm or more, and the side is such an edge, so it reports
  no tip beside a side. On the self-test's case of a 40 nm pad end 41 nm beyond
  a strap's end, grid_rules.py reports M8.S.2, and the deck reports only
  M8.S.3, M8.S.6, M8.S.8 and M8.W.3, which the sign-off counts as rules that
  the kit's own blocks break and does not judge.

A run of the flow's whole deck over route-21's whole die was started to look
for faults in other layers outside the sign-off's windows. It was stopped
after 43 minutes and 61 minutes of processor time, at the deck's front-end
rules (line 186 of its 561), with no result; no whole-die run of the other
layers was made.

The mend
--------

``flow/grid_fix.tcl`` is a stage between detailed routing and the final views.
For each M9 strap that lies over a macro's body and, on one side, out of its
halo, and that holds both the macro's stacks and stacks to the rails within
the macro's height, it cuts the net's M8 straps that end on the strap back to
its near edge and removes their crossing vias, removes the macro stacks' vias
and wires, and puts one M8 bar under the strap (x 43.603 to 44.482 um) over the
macro's stacks and the rail stacks' pads. Each macro stack gets the rail
stacks' two-cut via on the centre line where its cuts keep 57 nm from every
other cut. It stops if a shape of the other net, or of the net beside the bar,
comes within 80 nm of the bar. Its log on route-21's routed database::

   grid fix: u_rdb.u_store.g_bank\[0\].u_bank.u_high.u_macro, VSS strap at x 42.880 to 44.480: 88 M8 straps cut
     back, bar at x 43.603 to 44.482, y 142.204 to 188.324, 61 macro stacks beside 88 rail stacks
   grid fix: u_wdb.u_store.g_bank\[0\].u_bank.u_high.u_macro, VSS strap at x 42.880 to 44.480: 87 M8 straps cut
     back, bar at x 43.603 to 44.482, y 1.060 to 47.252, 61 macro stacks beside 88 rail stacks
   grid fix: 175 M8 straps cut back, 297 V8 vias and 244 M8 wires removed, 2 bars,
     77 two-cut vias added, 45 macro stacks reach M9 through their bar alone
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The mend was first written into the power grid stage itself. That gave a clean
grid, but the route stage's extraction reads the M7 wires' coupling to M8, and
its hold repair then placed three more buffers and wired 31 nets otherwise,
which would have changed B0's base; it was taken out again. The stage after
routing leaves every stage up to routing as it was.

The ECO starts from the routed database before the mend and runs the same
stage (``eco_grid_fix``) before its final one. Started from the mended frozen
database in a trial (run eco-trial), it kept every cell and place but wired
2,981 nets otherwise than eco-21, moved vias between M1 and M2, and the base
digest no longer matched::

   base-digest-check: the base in build/eco/b0_base.digest differs from eco/b0_base.digest
   < base geometry sha256 a7a2ee6676e2a43a37de744a68264764ac15956125ca08bc8debbb6bbd9f83bd
   > base geometry sha256 62b2f1605b8938e5e9cc9184e2185391d45fd219f8a02d346e4c80238633675c

Started from the routed database, the ECO rebuilt eco-21's DEF bit for bit
before the mend.

The sign-off's own draw
-----------------------

The report names ``--only drc --seed 2`` as a draw of windows that covers the
first reported place. Run r21-drc is that draw on route-21's DEF and GDS, in a
worktree of release 1.6's documents (765f3ed)::

   FAIL  drc          3 of 8 items passed, 1214 s
           fail rule/M8.L.1: 16 of 'Minimum feature length of M8 : 40nm' at (44.44, 7.34) in knickpoint_tl, ...
           fail rule/M8.S.1: 2 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (43.36, 4.29) ...
           fail rule/M8.S.5: 4 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' ...
           fail rule/V8.S.1-2: 20 of 'Min. spacing between V8 : 57.nm' at (43.74, 1.12) in knickpoint_tl, ...
           fail rule/V8.W.1: 36 of 'Exact width of a V8 instance' at (43.60, 2.69) in knickpoint_tl, ...
           note: the deck ran on 116 of the die's 580 windows; --seed draws others

Run dev-drc is the same draw, with ``ir``, on route-22 of the development
build::

   PASS  ir           2 of 2 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1646 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others

The pictures below show the strap at y 3.4 to 5.2 um, x 42.2 to 45.0 um, in
route-21 and in route-22: M8 in orange, V8 cuts in black, M9 outlined in blue
and M7 in grey. scripts/grid_picture.py drew them from gr-21's and dev-1's
GDS (``grid_picture.py --tech LYT GDS 42.2 3.4 45.0 5.2 PNG``).

.. image:: grid_route21.png
   :width: 600

.. image:: grid_route22.png
   :width: 600

The mended databases
--------------------

Route-22 is route-21's routed database through the mend and the final views,
and eco-22 eco-21's. Each DEF differs from route-21's and eco-21's in its
SPECIALNETS section alone: components, nets, pins, rows and vias are the
same. Run dev-1, the development build of commit ed1e42c:

.. list-table::
   :header-rows: 1

   * - check
     - route-22
     - eco-22
   * - ``make grid-rules``, ``make eco-grid-rules``
     - 0 markers (28,708 M8 shapes, 412,266 V8 cuts)
     - 0 markers
   * - flow's final slack, setup at SS and hold at FF
     - +31.6 and +5.1 ps, as route-21
     - +11.5 and +5.2 ps, as eco-21
   * - ``make base-digest-check``
     - not judged
     - matches eco/b0_base.digest
   * - sign-off ``ir`` (run dev-drc)
     - 15.5 and 17.1 mV, as rec21
     - not run in dev-1
   * - ``make macro-drop`` on dev-drc's drop files
     - 18.3 mV, as md-21
     - not run in dev-1
   * - ``make eco-checks``, ``eco-route-gate``, ``eco-layout-reports``,
       ``eco-hold-table``
     - not run in dev-1
     - pass

Sign-off
--------

Run signoff-12 is ``make signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_RECORD=1``
on a clean clone of 834f05b, from 02:59 to 06:12, the two whole sign-offs side
by side from 04:00. It rebuilt route-21's routed database bit for bit, and
route-22's and eco-22's DEFs equal to dev-1's; every project check passed,
among them the base digest, the grid rules of both databases and their
self-test::

   base-digest-check: the base of build/eco/final.def and build/eco/final.gds matches eco/b0_base.digest
   grid_rules: no marker in the judged rules of M8, M9 and V8
   grid-rules-selftest: the clean case passes, every fault is found and unreadable layouts fail
   macro-drop: pass, worst 18.3 mV at the macros' pins, limit 21.0 mV
   signoff: every check passed and both sign-offs say SIGNOFF PASS

The sign-offs' last lines and their ``drc`` items::

   SIGNOFF PASS knickpoint_tl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knickpoint_tl_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   PASS  drc          3 of 3 items passed, 5450 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others

The clone had no lock folder beside it, so ``lock`` was not applicable there,
where signoff-11 had passed it. ``signoff run --only lock`` in the project's
own tree passed on both configurations (run lock-1)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s

With ``--record`` the record check writes the figures and compares none. Of
the figures in runs/signoff.csv, only the ECO's setup and hold slack moved,
from 19.628 to 19.622 ps and from 3.004 to 3.003 ps; the frozen design's, the
power and every other figure equal signoff-11's. The drop was 15.5 and 17.1
mV on route-22 and 15.9 and 17.5 mV on eco-22, as on route-21 and eco-21.
