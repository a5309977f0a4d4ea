Runs
====

One row for each layout run that decided something. Slack is setup at SS with
placement parasitics and ideal clocks, from the placed timing report, until the
clock tree is built. Hold is not judged before the clock tree. From the clock
tree on, WNS and hold are the flow's own figures at the last stage reached, over
the slow (SS) and fast (FF) corners. Overflow is the global route's after
repair, DRC the router's markers left. Area is the design area including the
17,621 um2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - place-1
     - working tree before 1b867f9, with the receive units not yet committed
     - placement
     - -241.2
     - not kept
     - not run
     - not run
     - not run
     - 32,028
     - placement_first.rst
   * - place-2
     - working tree before 1b867f9, a later synthesis
     - placement, and a trial global route
     - -115.1
     - -51.8
     - not run
     - 3,229 (M6 2,884)
     - not run
     - 32,028
     - placement_first.rst
   * - place-3
     - b99de6f
     - placement
     - +25.1
     - 0.0
     - not run
     - not run
     - not run
     - 32,182
     - placement_first.rst
   * - place-4
     - 30a1f4e
     - placement, early sign-off, floorplan check
     - -11.6
     - -0.012
     - not run
     - not run
     - not run
     - 31,922
     - placement_first.rst
   * - route-1
     - c6afc5a
     - clock tree repair (outline 272 x 181 um)
     - +6.0
     - 0.0
     - +5.2
     - not run
     - not run
     - 32,881
     - route_first.rst
   * - route-2
     - c6afc5a
     - global route (outline 281.88 x 187.92 um)
     - +15.4
     - 0.0
     - +5.1
     - 2,613
     - not run
     - 33,151
     - route_first.rst
   * - route-3
     - c6afc5a
     - global route
     - -3.9
     - -0.014
     - +5.1
     - 1,161 before repair
     - not run
     - 32,922
     - route_first.rst
   * - route-4
     - c6afc5a
     - detailed route (trial)
     - +15.7
     - 0.0
     - +2.4
     - 281
     - 160
     - 32,925
     - route_first.rst
   * - route-5
     - c6afc5a
     - detailed route
     - +14.1
     - 0.0
     - +4.6
     - 43
     - 292
     - about 33,000
     - route_first.rst
   * - route-6
     - c6afc5a
     - detailed route
     - not kept
     - not kept
     - not kept
     - 26
     - 1,555
     - 33,024
     - route_first.rst
   * - route-7
     - c6afc5a
     - detailed route, GDS, first whole sign-off
     - +20.8
     - 0.0
     - +7.1
     - 30
     - 0
     - 33,063
     - route_first.rst
   * - route-8
     - c6afc5a
     - detailed route; partial sign-off (function, netlist, electrical, power,
       drop)
     - +22.8
     - 0.0
     - +2.9
     - 41
     - 0
     - 33,063 (about)
     - signoff_first.rst
   * - route-9
     - c6afc5a
     - detailed route; partial sign-off (electrical, drop)
     - +30.7
     - 0.0
     - +2.6
     - not kept
     - 0
     - not kept
     - signoff_first.rst
   * - route-11
     - c6afc5a
     - detailed route, GDS, whole sign-off
     - +12.2
     - 0.0
     - +6.3
     - 32
     - 0
     - 32,865 after the clock tree
     - signoff_first.rst
   * - route-12
     - 0ec21e7 (reset bypass gate)
     - detailed route, GDS, whole sign-off
     - +26.7
     - 0.0
     - +2.6
     - 35
     - 0
     - 33,131 after the clock tree
     - signoff_first.rst
   * - route-13a
     - 0ec21e7, with the first scan enable tree over the flops alone
     - detailed route (build/pnr, not kept)
     - +12.8
     - 0.0
     - +4.8
     - 29
     - 0
     - 33,303
     - closure.rst
   * - route-13b
     - 0ec21e7
     - detailed route: 0.14 um M8, 1.92 um M9, tree over the clock gates
     - not kept
     - not kept
     - not kept
     - not kept
     - 46
     - not kept
     - closure.rst
   * - route-13c
     - 0ec21e7
     - detailed route, GDS; partial sign-off (power, drop, electrical, slack)
     - +9.5
     - 0.0
     - +8.0
     - not kept
     - 0
     - 33,352
     - closure.rst
   * - route-13d
     - 0ec21e7
     - detailed route with setup margins of 20 and 15 ps
     - +30.5
     - 0.0
     - +6.2
     - 22
     - 0
     - 33,346
     - closure.rst
   * - route-13
     - 0ec21e7 (flow of 5fb6279)
     - detailed route, GDS, whole sign-off; the frozen design
     - +22.7
     - 0.0
     - +5.5
     - 43
     - 0
     - 33,279
     - closure.rst
   * - eco-1
     - 0ec21e7 (ECO of 9215e3d)
     - ECO on route-13 under the updated kit, GDS
     - +11.2
     - 0.0
     - +5.2
     - incremental
     - 0
     - see eco.rst
     - eco.rst
   * - signoff-2
     - 0ec21e7 (clean clone of 25d2bea)
     - ``make signoff`` from a clean clone: route-13 rebuilt bit for bit
       (final.odb and final.def as route-13), every project check, whole
       sign-off SIGNOFF FAIL on the record of route-12's power alone, ir open;
       stopped by hand in the ECO's checks
     - +22.7
     - 0.0
     - +5.5
     - 43
     - 0
     - 33,279
     - closure.rst
   * - ir-trial-1
     - 0ec21e7 (25d2bea with M8 lines over the macros' supply bars)
     - detailed route, drop analysis alone (not kept)
     - +22.7
     - 0.0
     - +5.5
     - not kept
     - 0
     - 33,279
     - closure.rst
   * - signoff-eco-1
     - 0ec21e7 (ECO of 2fdf5de's tree, as eco-1)
     - eco-1 rebuilt on the rebuilt route-13, whole ECO sign-off with
       ``--record``: SIGNOFF OPEN, 28 passed, ir open
     - +11.2
     - 0.0
     - +5.2
     - incremental
     - 0
     - see eco.rst
     - eco.rst
   * - signoff-3
     - 0ec21e7 (clean clone of 986bc2c)
     - ``make signoff`` from a clean clone: route-13 and eco-1 rebuilt, every
       project check passed, both whole sign-offs SIGNOFF OPEN with ir open
       (27 and 28 passed)
     - +22.7
     - 0.0
     - +5.5
     - 43
     - 0
     - 33,279
     - closure.rst
   * - audit-1
     - 0ec21e7 (route-13 rebuilt at commit f087c68)
     - ``signoff run --only sdc``: 23 of 23 passed in 3,672 s; func and shift
       audits at SS 54 and 52 minutes on a loaded machine
     - not judged
     - not judged
     - not judged
     - as route-13
     - as route-13
     - 33,279
     - closure.rst
   * - ir-2
     - 0ec21e7 (route-13 rebuilt at commit f087c68)
     - ``signoff run --only ir``: 53.7 and 53.8 mV, the same strap nodes as
       route-13's
     - not judged
     - not judged
     - not judged
     - as route-13
     - as route-13
     - 33,279
     - closure.rst
   * - power-1.0
     - 0ec21e7 (route-13 rebuilt at commit f087c68)
     - ``signoff run --only power``: 103.64 mW, the instance table of
       release 1.0
     - not judged
     - not judged
     - not judged
     - as route-13
     - as route-13
     - 33,279
     - power.rst
   * - route-14
     - dd3bace (gated RTL of release 1.1)
     - GDS; scan chain 7 broken (``make scan-shift`` failed): power-14 read
       97.62 mW
     - +17.3
     - 0.0
     - +5.0
     - not kept
     - 0
     - 33,436
     - power.rst
   * - route-15
     - dd3bace
     - GDS, the chain walk without a depth limit: every chain shifts
     - +23.5
     - 0.0
     - +5.4
     - 73
     - 0
     - 33,332
     - power.rst
   * - route-16
     - dd3bace
     - GDS and ECO, chains down the clock tree: 8,289 hold buffers, 97.42 mW
       (power-16); the ECO missed setup by 6.3 ps
     - +17.5
     - 0.0
     - +4.7
     - 91
     - 0
     - 33,251
     - power.rst
   * - route-16h
     - dd3bace
     - GDS, hold repaired after global route only: 7,752 hold buffers,
       97.53 mW; not kept
     - +17.0
     - 0.0
     - +3.7
     - 77
     - 0
     - 33,230
     - power.rst
   * - route-16m
     - dd3bace
     - GDS and ECO, setup margins of 40 ps: ECO +8.3 ps, hold +3.0 ps at FF;
       not kept
     - +19.6
     - 0.0
     - +2.6
     - 84
     - 0
     - 33,279
     - power.rst
   * - route-17
     - dd3bace
     - GDS and ECO, setup margins of 30 ps: the ECO closed at +10.2 ps and
       +7.3 ps of hold at FF with 31 other changes (0.03%); release 1.1's
       databases
     - +22.6
     - 0.0
     - +6.4
     - 119
     - 0
     - 33,353
     - power.rst
   * - clocks-17
     - dd3bace (route-17)
     - ``signoff run --only clocks``: 16 of 16 passed in 5,368 s on a loaded
       machine; port-register skew 26.4 ps, clock skew 47.1 ps, slew 23.4 ps
     - not judged
     - not judged
     - not judged
     - 119
     - 0
     - 33,353
     - power.rst
   * - signoff-4
     - 0ec21e7 (clean clone of 83df9c6, release 1.0.1)
     - ``make signoff``: route-13 and eco-1 rebuilt, every project check
       passed, frozen SIGNOFF OPEN (28 passed, ir open); the ECO sign-off,
       killed by the kernel at 17:45 for memory, run again alone: SIGNOFF
       OPEN (29 passed, ir open)
     - +22.7
     - 0.0
     - +5.5
     - 43
     - 0
     - 33,279
     - closure.rst
   * - ci-1.1
     - dd3bace (clean clone of f426ecd, release 1.1)
     - ``make ci`` with an empty environment and HOME: every check passed in
       24 minutes; the flow rebuilt route-17 bit for bit (final.def and
       final.odb equal to route-17's)
     - +22.6
     - 0.0
     - +6.4
     - 119
     - 0
     - 33,353
     - closure.rst
   * - signoff-5
     - dd3bace (clean clone of f426ecd, release 1.1)
     - ``make signoff``: route-17 rebuilt, every project check passed; frozen
       SIGNOFF FAIL on ``record`` alone (two figures of release 1.0 in
       runs/signoff.csv), ir open; ECO SIGNOFF FAIL on ``record`` alone
       (excepted endpoints), ir open
     - +22.6
     - 0.0
     - +6.4
     - 119
     - 0
     - 33,353
     - closure.rst
   * - signoff-6
     - dd3bace (clean clone of ce8ea1f, release 1.1)
     - ``make signoff``: route-17 and its ECO rebuilt bit for bit, every
       project check passed; frozen SIGNOFF OPEN (28 passed, ir open); ECO
       SIGNOFF FAIL on an error of the ``mutants`` check ('Text file busy'
       starting the command's own script), run again alone: SIGNOFF OPEN (29
       passed, ir open)
     - +22.6
     - 0.0
     - +6.4
     - 119
     - 0
     - 33,353
     - closure.rst
   * - route-17r
     - dd3bace (flow of 85dc499)
     - GDS and ECO: route-17 rebuilt on a new machine for the via table of
       release 1.2; its flow figures equal route-17's
     - +22.6
     - 0.0
     - +6.4
     - 119
     - 0
     - 33,353
     - grid_crossings.rst
   * - route-18
     - dd3bace (grid of 3d33e5b)
     - GDS and ECO (eco-18), every M8 to M9 crossing full and centred: the
       ECO closed at +8.5 ps and +6.3 ps of hold at FF with 296 other changes
       (0.31%); release 1.2's databases
     - +19.2
     - 0.0
     - +5.6
     - 105
     - 0
     - 33,302
     - grid_crossings.rst
   * - ir-3, ir-3e
     - dd3bace (route-18 and eco-18)
     - ``signoff run --only ir``: passed on both, 14.9 and 15.1 mV frozen,
       15.1 and 15.5 mV ECO; the network still feeds some strap stretches
       from one end
     - not judged
     - not judged
     - not judged
     - 105
     - 0
     - 33,302
     - grid_crossings.rst
   * - side-18, side-18e
     - dd3bace (route-18 and eco-18)
     - ``signoff run --only power,slack --record``: 97.73 mW, setup +21.7
       ps, hold +5.9 ps frozen; 98.96 mW, +12.7 ps, +6.5 ps ECO; then
       ``--only routing --record`` (rte-18, rte-18e): wire length 1.2018e6
       and 1.204e6 um
     - +21.7
     - 0.0
     - +5.9
     - 105
     - 0
     - 33,302
     - grid_crossings.rst
   * - signoff-7
     - dd3bace (clean clone of c886e13, release 1.2)
     - ``make signoff``: route-18 rebuilt bit for bit and eco-18, every
       project check passed; frozen SIGNOFF PASS (29 passed), ECO SIGNOFF
       PASS (30 passed), ``ir`` 14.9 to 15.5 mV with its 'tool:' rows kept;
       1 h 51 min at four threads
     - +21.7
     - 0.0
     - +5.9
     - 105
     - 0
     - 33,302
     - grid_crossings.rst
   * - ci-1.2
     - dd3bace (clean clone of d37d418, release 1.2)
     - ``make ci`` with an empty environment and HOME: every check passed in
       20 minutes, the floorplan check's grid rule among them
     - +19.2
     - 0.0
     - +5.6
     - 105
     - 0
     - 33,302
     - grid_crossings.rst
   * - hold-18
     - dd3bace (route-18)
     - ``make hold-table`` on route-18 as built for release 1.2, and the
       hold cells' power from side-18's instance table: 8,553 cells, 692.4
       um2, 3.62 mW; 6,795 put in at the clock tree
     - +19.2
     - 0.0
     - +5.6
     - 105
     - 0
     - 33,302
     - hold_repair.rst
   * - a1
     - dd3bace (working tree of 762bf85 with the tree's port latencies on)
     - detailed route; delay cells and RVT buffers for hold repair, no hold
       repair at the clock tree, port registers asked 15 to 20 ps ahead of
       the tree: 4,547 hold cells, 306.4 um2; 98.84 mW (power-a1), the
       tree's power up from 9.21 to 13.21 mW; not kept
     - +43.3
     - 0.0
     - +7.8
     - 30
     - 0
     - 32,966
     - hold_repair.rst
   * - a2
     - dd3bace (as a1, with the trim on global routes)
     - detailed route; the trim in the session of both corners and padding
       of missing ends only: 3,594 hold cells, 247.1 um2, 1,218 of them put
       in after routing by padding ends that met the margin; the tree as a1
     - +42.5
     - 0.0
     - +7.6
     - 28
     - 0
     - 32,907
     - hold_repair.rst
   * - a3
     - dd3bace (as a2, the tree of release 1.2)
     - detailed route: 2,689 hold cells, 216.5 um2, 94.76 mW (power-a3); at
       FF alone the input ports missed hold (1,022 ends under 5 ps against 19
       with both corners loaded); rerun with the FF stage (a3b): 4,001 cells,
       292.7 um2
     - +14.9
     - 0.0
     - +2.5
     - 37
     - 0
     - 32,876
     - hold_repair.rst
   * - a4
     - dd3bace (as a3, port registers' leaf buffers on earlier taps)
     - detailed route: 2,872 hold cells, 206.4 um2, 94.86 mW (power-a4); with
       the FF stage (a4b): 4,386 cells, 301.7 um2; not kept
     - +25.6
     - 0.0
     - +3.0
     - 32
     - 0
     - 32,854
     - hold_repair.rst
   * - a5
     - dd3bace (the trim in the FF stage)
     - detailed route: 4,019 hold cells, 294.5 um2, 95.02 mW (power-a5)
     - +16.6
     - 0.0
     - +2.4
     - 36
     - 0
     - 32,878
     - hold_repair.rst
   * - a6
     - dd3bace (two rounds of trim and padding)
     - detailed route: 3,488 hold cells, 262.9 um2; the FF stage ended at
       -2.2 ps on its new routes
     - +16.6
     - 0.0
     - +2.8
     - 36
     - 0
     - 32,846
     - hold_repair.rst
   * - a7
     - dd3bace (trim keeps 8 ps, padding after the new routes)
     - detailed route and ECO: 3,658 hold cells, 273.2 um2, 94.95 mW
       (so-a7); the sign-off's slack check failed hold at FF by 0.6 ps on a
       flop-to-macro path that the flow read at +2.3 ps
     - +15.1
     - 0.0
     - +2.3
     - 36
     - 0
     - 32,856
     - hold_repair.rst
   * - a8 (route-19, eco-19)
     - dd3bace (flow of 762bf85: 5 ps of hold margin after routing and in
       the ECO)
     - GDS and ECO: 3,688 hold cells, 274.9 um2 frozen, 3,694 and 275.2 um2
       on the ECO with 34 other changes (0.04%); release 1.3's databases
     - +15.1
     - 0.0
     - +5.1
     - 36
     - 0
     - 32,858
     - hold_repair.rst
   * - so-19, so-19e
     - dd3bace (route-19 and eco-19)
     - ``signoff run --only slack,clocks,electrical,power``: slack, electrical
       and power passed on both: setup +17.3 and +13.3 ps, hold +1.9 and
       +2.0 ps, slew 269 and 283 ps, 94.95 and 96.06 mW; the clocks check
       was stopped in its timing audit when the release run began, which runs
       it
     - +17.3
     - 0.0
     - +1.9
     - 36
     - 0
     - 32,858
     - hold_repair.rst
   * - rec-19, rec-19e
     - dd3bace (route-19 and eco-19)
     - ``signoff run --only placement,power,slack,routing --record``: the
       figures of runs/signoff.csv for both databases (cell area 15,052 and
       15,076 um2, wire length 1.1808e6 and 1.1819e6 um, 94.947 and 96.056
       mW, setup +17.3 and +13.3 ps, hold +1.9 and +2.0 ps)
     - +17.3
     - 0.0
     - +1.9
     - 36
     - 0
     - 32,858
     - hold_repair.rst
   * - signoff-8, first start
     - dd3bace (clean clone of 2781086)
     - ``make signoff``: rebuilt route-19 bit for bit, then stopped by hand in
       the frozen design's whole sign-off, when a router-only option was
       found written in the flow's scripts; it moved to the hook file
       (3c17a89, 27a31f5)
     - not judged
     - not judged
     - not judged
     - 36
     - 0
     - 32,858
     - hold_repair.rst
   * - a9
     - dd3bace (flow of 27a31f5)
     - clock tree, hold stage and detailed route from a8's databases, with
       the option from the hook file: cts_tree.odb, grouted_hold.odb and
       routed.odb equal to a8's
     - +15.1
     - 0.0
     - +5.1
     - 36
     - 0
     - 32,858
     - hold_repair.rst
   * - ci-1.3
     - dd3bace (clean clone of f1cb911)
     - ``make ci`` with an empty environment and HOME: every check passed in
       16 minutes, the hold table's self-test among them
     - +15.1
     - 0.0
     - +5.1
     - 36
     - 0
     - 32,858
     - hold_repair.rst
   * - signoff-8
     - dd3bace (clean clone of f1cb911)
     - ``make signoff``, 11:28 to 13:28 at four threads: route-19 and eco-19
       rebuilt bit for bit; frozen SIGNOFF PASS (29 passed), ECO SIGNOFF PASS
       (30 passed); ``ir`` 14.2 and 14.9 mV frozen, 14.6 and 15.2 mV ECO;
       macro drop 17.5 and 17.6 mV; port skew 25.8 and 26.4 ps; every project
       check passed but ``layout-reports-selftest``, whose pass-through
       faulty case stopped at a delay cell (status 2)
     - +17.3
     - 0.0
     - +1.9
     - 36
     - 0
     - 32,858
     - hold_repair.rst
   * - selftest-13
     - dd3bace (signoff-8's final DEF and SPEF, test case of 5ae88b4)
     - ``make layout-reports-selftest``: every faulty case misses (status 1),
       the pass-through case with 6 faults
     - not judged
     - not judged
     - not judged
     - 36
     - 0
     - 32,858
     - hold_repair.rst
   * - release-1.3
     - dd3bace (signoff-8's build, clean clone of f1cb911)
     - ``signoff run --release`` on both configurations, one after the other,
       each with its own ``--out``: frozen SIGNOFF PASS (29 passed, 13:28 to
       14:21); ECO SIGNOFF PASS (30 passed, 14:21 to 15:12)
     - +17.3
     - 0.0
     - +1.9
     - 36
     - 0
     - 32,858
     - release_1_3.rst
   * - route-20 first trial
     - abaaee2 (flow of 2dd7191)
     - final, then eco-20: spare flops' clock pins left open by the insertion;
       the sign-off's structure check failed 164 undriven clock pins (run so-
       part-20, stopped); not kept
     - +34.8
     - 0.0
     - +6.3
     - not kept
     - 0
     - 33,024
     - release_1_4.rst
   * - port-ref-1
     - route-19's final database and SPEF
     - sessions with one and two corners, constraints read before and after the
       wires: the port budgets' reference register taken on bare wires is the
       whole difference (7.5 ps at ``pt_in[100]``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - hold_repair.rst
   * - route-20
     - abaaee2 (flow of f82bb9f)
     - final; spares on the clock; sign-off slack +41.8 ps setup at SS, +0.9 ps
       hold at FF, structure passes (so-slack-20b); recorded (rec-20); hold
       cells 2,792, 219.2 um2 (ht-20); layout reports and self-tests pass
       (lr-20)
     - +36.9
     - 0.0
     - +3.9
     - 50
     - 0
     - 33,010
     - release_1_4.rst
   * - eco-20
     - abaaee2 (flow of f82bb9f)
     - ECO of route-20: 7 other changes, 0 banned; sign-off slack +21.0 / +1.8
       ps (so-slack-20be), recorded (rec-20e); base digest committed (92d3820)
     - +8.3
     - 0.0
     - +2.4
     - not judged
     - 0
     - 33,024
     - release_1_4.rst
   * - ci-1.4
     - abaaee2 (clean clone of 8422289)
     - ``make ci`` with an empty environment, 22 min: every check passed, eco-20
       rebuilt to the committed digest
     - +36.9
     - 0.0
     - +3.9
     - 50
     - 0
     - 33,010
     - release_1_4.rst
   * - a1-eco-20
     - bbdd05f (eco/a1.patch on abaaee2)
     - A1's metal-only ECO on eco-20: 16 spare gates and a tie, 42 nets on M2
       and M3, 0 cells changed; frozen, equiv, rtl, slack, power and goals pass
       (rec-a1); ``make equiv-a1`` proved; testbench 12 of 12, and fails on A0
       as it must
     - +8.3
     - 0.0
     - +2.4
     - not judged
     - 0
     - 33,024
     - a1_eco.rst
   * - signoff-9
     - abaaee2 (clean clone of ea3fd53)
     - ``make signoff``, 16:57 to 19:09: route-20 rebuilt bit for bit, eco-20 to
       the committed digest; ECO SIGNOFF PASS (31 passed); the frozen design's
       sign-off killed by the out-of-memory killer (a stray dry run in the
       development build); every project check passed but ``macro-drop``, which
       reads that run's drop files
     - +36.9
     - 0.0
     - +3.9
     - 50
     - 0
     - 33,010
     - release_1_4.rst
   * - release-1.4 (frozen)
     - abaaee2 (signoff-9's build, checkout of ea3fd53)
     - ``signoff run --release`` on the frozen design, four cores, 19:09 to
       20:10: SIGNOFF PASS (29 passed); ``ir`` 14.8 and 14.5 mV, port skew 22.1
       ps, mutants 29/30 and 20/20
     - +41.8
     - 0.0
     - +0.9
     - 50
     - 0
     - 33,010
     - release_1_4.rst
   * - md-1.4
     - abaaee2 (release-1.4's drop files)
     - scripts/macro_drop.py on route-20 with the release run's ``ir`` folder:
       17.7 mV at the macros' pins
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 33,010
     - release_1_4.rst
   * - signoff-10
     - abaaee2 and eco/a1.patch (clean clone of 8627a28)
     - ``make signoff`` with four cores for each sign-off, from 17:56: route-20
       rebuilt bit for bit, frozen SIGNOFF PASS (29 passed); stopped when it
       reached the ECO's build (19:31)
     - +41.8
     - 0.0
     - +0.9
     - 50
     - 0
     - 33,010
     - release_1_5.rst
   * - signoff-10b
     - as signoff-10, in its clone
     - the ECO's and A1's build steps and project checks, target by target: all
       passed; eco-20 equal to the digest and to signoff-9's, A1 equal to the
       development build's
     - +21.0 (A1)
     - 0.0
     - +1.8 (A1)
     - not judged
     - 0
     - 33,024
     - release_1_5.rst
   * - release-1.4 (ECO)
     - abaaee2 (signoff-9's build, checkout of ea3fd53)
     - ``signoff run --release`` on the ECO, four cores, from 20:10 to 21:10:
       SIGNOFF PASS (31 passed, the digest's rebuilt view among them)
     - +21.0
     - 0.0
     - +1.8
     - not judged
     - 0
     - 33,024
     - release_1_4.rst
   * - release-a1
     - abaaee2 and eco/a1.patch (signoff-10's build, clone of 8627a28)
     - ``signoff run --release`` on A1, four cores, from 19:37: SIGNOFF FAIL on
       ``record`` alone (four exception figures missing from runs/signoff.csv,
       since rec-a1 left that check out); 29 passed
     - +21.0
     - 0.0
     - +1.8
     - not judged
     - 0
     - 33,024
     - release_1_5.rst
   * - a1-mut
     - abaaee2 and eco/a1.patch (a scratch checkout)
     - the sign-off's lock, design and bench, then mutants and coverage, on A1's
       patched copy: mutants 29 of 30 and 20 of 20 (mutant 17 survives, as
       listed), lines 99.7%, branches 98.5%
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - a1_eco.rst
   * - route-21
     - 7328e2d (stepping B0)
     - final: 80,041 cells from synthesis, utilization 63.7%; sign-off slack
       +32.0 ps setup at SS, hold +1.8 ps at FF, +4.0 at SS, +6.2 at TT
       (slack21); hold cells 2,691, 211.4 um2 (ht-21); layout reports pass
       (lr-21: SLVT 19.2%, port-register offset 23.0 ps, 82 spare groups,
       54.3 um)
     - +31.6
     - 0.0
     - +5.1
     - 22
     - 0
     - 33,761
     - release_1_6.rst
   * - eco-21
     - 7328e2d
     - ECO of route-21: 0 banned left, 2,559 swapped, 7 other changes (0.01%);
       sign-off slack +19.6 ps setup at SS, hold +3.0 ps at FF, +4.8 at SS,
       +7.9 at TT (slack21e); hold cells 2,697, 211.7 um2 (eht-21); eco-checks,
       the ECO's layout reports (elr-21) and the base digest (eco/b0_base.digest
       written from it) pass
     - +11.5
     - 0.0
     - +5.2
     - not judged
     - 0
     - 33,789
     - release_1_6.rst
   * - rec21
     - 7328e2d (development build, route-21)
     - whole sign-off of the frozen design with ``--record``, three cores,
       beside the ECO's, 05:06 to 07:53: SIGNOFF PASS (28
       passed, record written and not compared); power 101.6 mW, drop 15.5
       and 17.1 mV, port-register skew 24.5 ps, mutants 29 of 30 and 20 of
       20, coverage 99.7% and 98.9%; 18.3 mV at the macros' pins from its
       drop files (md-21)
     - +32.0
     - 0.0
     - +1.8
     - 22
     - 0
     - 33,761
     - release_1_6.rst
   * - rec21e
     - 7328e2d (development build, eco-21)
     - whole sign-off of the ECO with ``--record``: stopped twice, at 7 and at
       81 minutes (the first by a stop of the frozen run's process group that
       also held it, the second to free memory for signoff-11); not used
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 33,789
     - release_1_6.rst
   * - pow-a0
     - ea3fd53 (release 1.4, rebuilt in a scratch clone)
     - route-20 rebuilt and the sign-off's ``power`` check alone: 96.3 mW, as
       recorded; instance power 54.30 mW against route-21's 59.61 mW
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 33,010
     - release_1_6.rst
   * - signoff-11
     - aac584e (clean clone)
     - ``make signoff`` with ``SIGNOFF_RECORD=1``, four threads, three cores
       for each sign-off, the two side by side, from 06:53: route-21 bit for bit, eco-21 to the digest, every project check passed,
       SIGNOFF PASS on both (28 and 30 passed), to 09:46; ECO power
       102.9 mW, drop 15.9 and 17.5 mV
     - +32.0
     - 0.0
     - +1.8
     - 22
     - 0
     - 33,761
     - release_1_6.rst
   * - gr-21
     - 765f3ed (route-21 and eco-21 rebuilt bit for bit on a new machine)
     - ``scripts/grid_rules.py`` on route-21's GDS: 922 markers in M8.L.1,
       M8.S.1, M8.S.2, M8.S.5, V8.S.1-2 and V8.W.1, all on the VSS strap at x
       42.88 to 44.48 um beside the two bank-0 high RAMs; a whole-die run of
       the flow's deck stopped after 43 minutes at its front-end rules, with
       no result
     - +31.6
     - 0.0
     - +5.1
     - 22
     - 0
     - 33,761
     - release_1_7.rst
   * - eco-trial
     - working tree before ed1e42c
     - the ECO started from a frozen database with the supply grid mended:
       every cell and place as eco-21, 2,981 nets wired otherwise, base
       digest not matched; not used
     - +12.0
     - 0.0
     - +4.9
     - not judged
     - 0
     - 33,789
     - release_1_7.rst
   * - r21-drc
     - 765f3ed (route-21's DEF and GDS of gr-21)
     - sign-off ``--only drc --seed 2``: FAIL, M8.L.1, M8.S.1, M8.S.5,
       V8.S.1-2 and V8.W.1 (78 markers) in 116 of 580 windows
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 33,761
     - release_1_7.rst
   * - route-22
     - ed1e42c (development build, dev-1)
     - route-21's routed database through the grid mend (flow/grid_fix.tcl)
       and the final views: DEF differs from route-21's in SPECIALNETS alone;
       ``make grid-rules`` 0 markers
     - +31.6
     - 0.0
     - +5.1
     - 22
     - 0
     - 33,761
     - release_1_7.rst
   * - eco-22
     - ed1e42c (development build, dev-1)
     - the ECO from route-21's routed database with its own grid mend: DEF
       differs from eco-21's in SPECIALNETS alone; base digest matches
       eco/b0_base.digest; ``make eco-grid-rules`` 0 markers; eco-checks,
       eco-route-gate, the ECO's layout reports and hold table pass
     - +11.5
     - 0.0
     - +5.2
     - not judged
     - 0
     - 33,789
     - release_1_7.rst
   * - dev-drc
     - ed1e42c (development build, route-22)
     - sign-off ``--only drc,ir --seed 2``: drc passed on 116 of 580
       windows, ir 15.5 and 17.1 mV; ``scripts/macro_drop.py`` on its drop
       files 18.3 mV
     - not judged
     - not judged
     - not judged
     - not judged
     - 0
     - 33,761
     - release_1_7.rst
   * - signoff-12
     - 834f05b (clean clone)
     - ``make signoff`` with ``SIGNOFF_RECORD=1``, four threads, three cores
       for each sign-off, the two side by side, 02:59 to 06:12: route-21's
       routed database bit for bit, route-22 and eco-22 as dev-1, every
       project check passed, SIGNOFF PASS on both (27 and 29 passed, ``lock``
       not applicable in the clone); power 101.6 and 102.9 mW, drop 15.5 and
       17.1 mV, and 15.9 and 17.5 mV
     - +32.0
     - 0.0
     - +1.8
     - 22
     - 0
     - 33,761
     - release_1_7.rst
   * - lock-1
     - 37e13da (the project's tree)
     - ``signoff run --only lock`` on both configurations: pass
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 33,761
     - release_1_7.rst
