Hold repair, release 1.3
========================

Release 1.3 takes the block's hold repair down at its causes and keeps every
other figure of release 1.2. The constraints are unchanged: a minimum input
and output delay of 0 from the registers' mean clock arrival, 8 ps of hold
uncertainty, the 5% derates (10% on the macros), and hold met at FF in both
modes. No hold check was removed and no exception was added.

Each table below is made by ``make hold-table`` (scripts/hold_cells.tcl and
scripts/hold_table.py) on a final layout and its SPEF. A hold cell is an
instance that the repair named ``hold<number>``; a chain is a run of them,
and its class is the endpoint that it serves, found by tracing the chain to
its source (a port, through the port's buffer, or a cell) and its loads. The
slack columns are the flow's own extraction at one corner alone, FF unless
another is named, with the SDC's derates: the worst hold slack at a chain's
loads with the chain ("with") and less the chain's delay ("without", the
earliest arrival at the loads less that at the chain's input, so the direct
wire that would replace the chain is not counted). "Stage" is the first
saved database that holds the cell: after the clock tree's repair (cts), after
global routing (groute), after the hold stage on global routes (groute hold,
release 1.3 only), after routing (route). Power is the sign-off's power check
at TT on the workload run's activity, from its instance table.

Route-18, release 1.2
---------------------

Release 1.2's frozen design (run hold-18 on the route-18 build; power from
run side-18). Its 8,553 hold cells are 692.4 um2: 9.0% of the block's 95,489
cells (fill and taps aside) and 4.5% of their area. They draw 3.62 mW.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - mW
     - cts / groute / route
     - chains
     - with, worst (ps)
     - without, worst / median (ps)
     - chains needed
   * - ``pt_in`` to the first pass-through stage
     - 2,887
     - 230.0
     - 1.833
     - 2,523 / 347 / 17
     - 576
     - +2.3
     - -57.5 / -48.4
     - 576
   * - ``mc_rd_data`` to the read port register
     - 2,406
     - 195.1
     - 0.846
     - 2,009 / 80 / 317
     - 784
     - -0.5
     - -46.8 / -26.0
     - 592
   * - ``lrx_flit`` to the receive port entries
     - 941
     - 78.6
     - 0.248
     - 623 / 28 / 290
     - 422
     - +9.1
     - -38.3 / -2.7
     - 238
   * - other input ports, ``scan_in``
     - 191
     - 16.1
     - 0.033
     - 138 / 27 / 26
     - 92
     - +3.7
     - -49.6 / -3.3
     - 58
   * - scan links (to SI)
     - 304
     - 22.6
     - 0.014
     - 106 / 21 / 177
     - 286
     - +12.0
     - -6.1 / +7.4
     - 9
   * - to macro inputs
     - 630
     - 52.1
     - 0.381
     - 586 / 1 / 43
     - 345
     - +13.2
     - -27.1 / +2.8
     - 134
   * - to flop D pins
     - 820
     - 66.3
     - 0.206
     - 514 / 124 / 182
     - 522
     - +16.9
     - -8.2 / +6.5
     - 84
   * - into other logic
     - 374
     - 31.6
     - 0.062
     - 296 / 2 / 76
     - 256
     - +15.8
     - -20.0 / +7.4
     - 79
   * - all
     - 8,553
     - 692.4
     - 3.622
     - 6,795 / 630 / 1,128
     - 3,283
     -
     -
     - 1,770

"Chains needed" counts the chains whose loads would miss hold at FF without
them. At SS every chain had 25 ps or more with its cells, and 1,513 of the
3,283 chains (1,896 cells) would have met hold at both FF and SS without
their cells. All of them are BUFx2 (6,192) and BUFx4 (2,361) in LVT. The
route-13 figures of release 1.1's hold study (runs/power.rst) split
``mc_rd_data`` at the port's buffer; here a chain ahead of a port's buffer
counts with its port.

Causes
------

* Input ports. The hold check at a port register counts from the mean
  arrival taken early against the register's own clock taken late, with no
  common path between them, so the 5% derates on about 190 ps of clock at FF
  cost about 19 ps; the uncertainty adds 8 ps and the register's hold time 1
  to 7 ps. The first pass-through stage and the read port register also hang
  behind the mean: 14.7 and 11.8 ps at FF on route-18 (means of their
  registers' clock arrivals, midway between early and late). A pass-through
  bit needs about 48 ps, which LVT buffers give at 12 to 14 ps each in a
  chain at FF (``pt_in[100]`` on route-18: five BUFx2, 74 ps).
* Over-repair. The clock tree stage repaired hold on the placement's
  estimates (6,795 cells), global routing and routing added more, and no
  stage took any out. A later pass often pads the net ahead of a port's
  buffer, which all of a bus bit's registers share, and leaves the chains
  behind the buffer with nothing to do. The repair also pads ends that
  already meet the margin narrowly.
* Cells. The flow's don't-use list bars the kit's delay cells (``*xp*``)
  and every RVT cell (``*_R``). HB4xp67 in RVT gives 45 to 52 ps at FF
  for the area of a BUFx4 (0.102 um2), which gives 25 ps, and leaks under a
  twentieth of an LVT BUFx2 (the kit's FF tables at 20 ps input slew and
  1.44 fF).
* Scan links: after the chains were ordered down the clock tree in release
  1.1, 304 cells remained on 286 links, most of them added after routing.

The placement-parasitics trial on route-13 that lost setup at SS with the
delay cells (10.3 to 1.8 ps, runs/power.rst) left no paths in the
repository, so its paths were not read. Before the first layout the cells'
delays were read from the kit's tables instead (20 ps input slew, 1.44 fF):
at SS an RVT delay cell takes about 2.1 times its FF delay (HB4xp67: 48 ps
at FF, 100 ps at SS) against 1.75 times for an LVT buffer (BUFx2: 20 and 35
ps), so a path whose hold needs a delay cell gives up about twice that delay
in setup at SS. The input ports' paths had room for it: ``pt_in[100]`` to the
first stage had 119 ps of setup slack at SS on route-18 with its five LVT
buffers. Every repair that may add delay cells runs in a session with the slow
corner loaded, where the repair keeps setup met, save the FF stage, whose
padding goes to ends that miss hold at FF, most of them on input ports.

Levers and runs
---------------

Every run below is a full layout from the same netlist and placement; the
figures are the flow's own (setup and hold at both corners in one session)
unless a sign-off run is named. Runs a1 to a8 build in folders of their own
from the working tree of the commit named in runs/runs.rst.

.. list-table::
   :header-rows: 1

   * - run
     - levers
     - hold cells, um2
     - setup / hold (ps)
     - power (mW)
     - judged
   * - a1
     - delay cells and RVT buffers for hold repair alone; no hold repair at
       the clock tree; the tree builder asked for the port registers'
       clocks 20 ps (pass-through first stage, read port register) and 15 ps
       (receive entries) ahead
     - 4,547, 306.4
     - +43.4 / +7.8
     - 98.84 (power-a1)
     - not kept: the tree came out 1,889 buffers against 1,638 and 25 to 34
       ps later, and its power rose from 9.21 to 13.21 mW, more than the hold
       cells saved (3.62 to 1.04 mW)
   * - a2
     - a1 with the trim on global routes (both corners loaded), then hold
       padding again
     - 4,426, not tabled; then 3,594, 247.1
     - +42.8 / +7.6
     - not measured (a1's tree)
     - the padding after the trim put back 1,868 of the 2,160 cells taken
       out, so it pads only missing ends; after routing the
       repair padded 1,218 ends that met the margin, so the routed repair pads
       only missing ends too. The tree lever stayed off (a1)
   * - a3
     - a2's hold handling without the tree lever
     - 2,689, 216.5
     - +17.2 / +2.1
     - 94.76 (power-a3)
     - timed at FF alone, as the sign-off times a corner, the input ports
       missed hold: with both corners loaded the flow read their hold about
       10 ps easier (1,022 ends under 5 ps at FF alone against 19 on its
       global routes, 1,007 of them from input ports). Rerun (a3b) with a
       stage at FF alone after global routing: 4,001, 292.7, +15.0 / +2.4
   * - a4
     - a3, with the leaf buffers of the port registers moved to earlier taps
       of the built tree (flow/port_clocks.tcl)
     - 2,872, 206.4
     - +27.4 / +2.2
     - 94.86 (power-a4)
     - the first stage came from +8.1 to +0.5 ps of the mean at FF on the
       placement's estimates, the read port register's latest leaf went from
       +21 to +27 ps (the port skew limit is 30), and with the FF stage (a4b)
       the cells came to 4,386, 301.7 um2 against a3b's 292.7: not kept
   * - a5
     - a3b with the trim moved into the FF stage
     - 4,019, 294.5
     - +16.7 / +2.3
     - 95.02 (power-a5)
     - the FF stage's padding went ahead of the ports' buffers and left 446
       of 967 chains from ``mc_rd_data`` with nothing to do
   * - a6
     - a5 with two rounds of trim and padding
     - 3,488, 262.9
     - +16.7 / +2.8
     - not measured
     - trimmed to the 5 ps margin, the FF stage ended at -2.2 ps on its new
       routes
   * - a7
     - a6, the trim keeping 8 ps and one more padding after the new routes
     - 3,658, 273.2
     - +15.2 / +2.2
     - 94.95 (so-a7)
     - the sign-off's slack check failed hold at FF by 0.6 ps on a flop to
       macro path (u_regs.u_file.cfg_inject[1] to the command table's bank 2),
       which the flow read at +2.3 ps
   * - a8
     - a7 with a 5 ps hold margin after routing, and missed ends only at 5 ps
       in the ECO
     - 3,688, 274.9
     - +15.2 / +5.0
     - 94.95 (so-19)
     - kept: release 1.3's frozen design, route-19; the sign-off's slack,
       electrical and power checks passed (so-19), and its ECO's (so-19e)

Hold cells on the global routes, at the end of the global-route stage and,
from a5 on, of the FF stage, against those after routing:

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - FF stage
     - routed
   * - route-18
     - 7,425
     - none
     - 8,553
   * - a1
     - 4,387
     - none
     - 4,547
   * - a2
     - 2,376
     - none
     - 3,594
   * - a3
     - 2,684
     - none (a3b: added)
     - 2,689 (a3b: 4,001)
   * - a4
     - 2,867
     - none (a4b: added)
     - 2,872 (a4b: 4,386)
   * - a5
     - 2,783
     - 4,015
     - 4,019
   * - a6
     - 2,783
     - 3,484
     - 3,488
   * - a7
     - 2,783
     - 3,650
     - 3,658
   * - a8
     - 2,783
     - 3,650
     - 3,688

The runs are grouped into three attempts by their levers: the tree's port
clocks with the delay cells (a1, a2), the delay cells and the hold stage at FF
with and without moved leaf buffers (a3, a4), and the release flow (a5 to a8,
whose reruns mend the flow's own steps, not its levers). Power is the sign-off's
``--only power`` at TT on each run's final layout.

What was tried and not kept
---------------------------

* Clocking the port registers ahead of the mean by the tree builder (a1,
  a2): asking latencies of -20, -20 and -15 ps at the first pass-through
  stage, the read port register and the receive entries brought them to
  -11.5 and -10.2 ps of the mean on the placement's estimates, but the tree
  reached it by delaying every other register: 1,889 buffers against 1,638,
  latency up 25 to 34 ps, and the tree's power from 9.21 to 13.21 mW, more
  than the 2.58 mW that the hold cells saved (power-a1: 98.84 mW).
* Moving the port registers' leaf buffers to earlier taps of the built tree
  (a4, flow/port_clocks.tcl, left in the flow with no pattern named): 56 of
  99 leaves moved; the first stage came from +8.1 to +0.5 ps of the mean at
  FF, but the read port register's latest leaf from +21 to +27 ps, near the
  port skew limit, and with the FF stage the hold cells came to 301.7 um2
  against 292.7 without the move (a3b).
* The trim in the session of both corners (a2, a3): there the input ports'
  hold reads about 10 ps easier than at FF alone, so the trim took out cells
  that the sign-off needs. It runs in the FF stage.
* Padding again after the trim with the repair's defaults (a2's first run):
  it padded every end that met the margin narrowly and put back 1,868 of the
  2,160 cells that the trim had taken out.
* A trim down to the 5 ps margin (a6): the FF stage ended at -2.2 ps once
  legalized and routed again.
* 2 ps of hold margin after routing (a7): the sign-off read a flop-to-macro
  path (``u_regs.u_file.cfg_inject[1]`` to the command table's bank 2)
  2.9 ps worse than the flow and failed hold at FF by 0.6 ps.
* Repairing hold once on the net that a bus bit's registers share was not
  written as a step of its own: the repair already puts a cell ahead of a
  port's buffer when all of the bit's registers need it, and the trim then
  takes out what that leaves unneeded behind the buffer.

Not measured: the hold slack that the chains' loads would have without them
is the arrival less the chain's delay, without the wire that would replace
the chain; the tables time one corner at a time with the flow's extraction,
which read flop-to-macro hold up to 2.9 ps better than the sign-off's.


Release 1.3
-----------

Route-19 is release 1.3's frozen design (run a8; ``make hold-table``; power
from run so-19). The stage column is cts / groute / groute hold / route; the
69 cells from the clock tree stage are those that its setup repair put in
(the repair names them like hold cells), since hold is not repaired there.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - mW
     - cts / groute / groute hold / route
     - chains
     - with, worst (ps)
     - without, worst / median (ps)
     - chains needed
   * - ``pt_in`` to the first pass-through stage
     - 1,213
     - 102.0
     - 0.410
     - 0 / 1,090 / 123 / 0
     - 576
     - +9.9
     - -47.1 / -39.6
     - 576
   * - ``mc_rd_data`` to the read port register
     - 1,000
     - 77.4
     - 0.245
     - 0 / 524 / 476 / 0
     - 754
     - +4.4
     - -40.5 / -19.9
     - 519
   * - ``lrx_flit`` to the receive port entries
     - 579
     - 39.5
     - 0.099
     - 31 / 279 / 269 / 0
     - 532
     - +6.4
     - -29.5 / +1.0
     - 247
   * - other input ports, ``scan_in``
     - 92
     - 6.5
     - 0.008
     - 4 / 52 / 36 / 0
     - 76
     - +7.7
     - -41.0 / -7.2
     - 56
   * - scan links (to SI)
     - 100
     - 5.9
     - 0.002
     - 0 / 92 / 3 / 5
     - 100
     - +11.1
     - -11.8 / +3.3
     - 13
   * - to macro inputs
     - 266
     - 16.2
     - 0.135
     - 14 / 195 / 25 / 32
     - 259
     - +6.9
     - -27.9 / -4.4
     - 205
   * - to flop D pins
     - 298
     - 18.4
     - 0.036
     - 2 / 271 / 24 / 1
     - 292
     - +5.8
     - -5.2 / +5.5
     - 51
   * - into other logic
     - 140
     - 9.0
     - 0.029
     - 18 / 122 / 0 / 0
     - 133
     - +8.6
     - -19.7 / -0.8
     - 78
   * - all
     - 3,688
     - 274.9
     - 0.964
     - 69 / 2,625 / 956 / 38
     - 2,722
     - 
     - 
     - 1,745

By cell: 1,655 HB1xp67, 505 HB2xp67, 839 HB3xp67 and 575 HB4xp67, all RVT,
and 75 BUFx2 and 39 BUFx4 in LVT. At SS every chain keeps 30 ps or more with
its cells (``table_slow.txt``). 1,745 of the 2,722 chains are needed at FF;
the others keep cells that the trim may not take out: it keeps 8 ps at FF
and removes whole cells only, so an end that needs less than a cell's delay
(an HB1xp67 gives about 20 ps) keeps the cell.

The ECO of route-19 (eco-19, ``make eco-hold-table``, timed with the kit
update's Liberty files; power from so-19e) keeps every frozen hold cell and
adds 6, at macro inputs: 3,694 cells, 275.2 um2, 0.976 mW.

Against route-18: the cells fell from 8,553 to 3,688 (43%), their area from
692.4 to 274.9 um2 (39.7%), their power at TT from 3.62 to 0.96 mW. The
pass-through inputs take 1,213 cells of 102.0 um2 against 2,887 of 230.0
um2, and their chains now reach the first stage with 27.9 ps of setup
slack at SS at the worst (run so-19) against about 120 ps with LVT buffers.

The release run, signoff-8 (``make signoff`` on a clean clone of f1cb911),
rebuilt route-19 and eco-19 bit for bit and read, frozen and ECO: SIGNOFF
PASS on both; power 94.95 and 96.06 mW (targets 96.7 and 97.9); setup +17.3
and +13.3 ps at SS; hold +1.9 and +2.0 ps at FF, +9.8 and +11.5 ps at SS
and +9.9 and +10.0 ps at TT, in both modes; slew 269 and 283 ps; port skew
25.8 and 26.4 ps; ``ir`` 14.9 and 15.2 mV at the worst. Its hold tables
equal those above.

What each lever gained
~~~~~~~~~~~~~~~~~~~~~~

* Delay cells and RVT buffers (a3 against route-18, both without the FF
  stage): by the kit's FF tables (20 ps input slew, 1.44 fF), HB4xp67 in RVT
  gives 477 ps per um2 against 250 to 273 for BUFx4 and BUFx2 in LVT; with the tree stage's repair also gone, the hold cells came to
  2,689 and 216.5 um2 after routing, and 94.76 mW.
* No hold repair at the clock tree: the placement's estimates had asked for
  6,795 cells; with hold repaired first on global routes, the global-route
  stage put in 2,552 (a5).
* The FF stage (a3b against a3): 1,312 cells more, since the input ports'
  chains had been sized in a session that read their hold about 10 ps easy.
  This is what the sign-off needs: at FF alone, a3's global routes had 1,022
  ends under the 5 ps margin, 1,007 of them from input ports, and its routed
  design read -1.0, -0.4 and -2.8 ps at the ``mc_rd_data``, ``lrx_flit`` and
  other input classes.
* The trim (a5 to a6): 623 cells out in the second round, most behind the
  ports' buffers of ``mc_rd_data``; with 8 ps kept (a7), 417.
* Padding only missing ends after routing (a2 against a1): 1,218 cells
  that the routed repair had put at ends meeting the margin; with 5 ps
  after routing (a8 against a7), 30 cells more than a7's 3,658.
* The scan links' cells fell from 304 to 100 (5.9 um2) with the tree stage's
  repair gone; 13 of their chains are needed at FF.


Flow against sign-off, release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The difference between a flow session with both corners loaded and one with
FF alone was traced on route-19's final database and SPEF (run port-ref-1). It
did not come from the number of corners. The port budgets' input and output
delays are set against a reference register, the one whose clock arrival lies
nearest the registers' mean arrival over the loaded corners, and that register
is taken once, when the constraints are read. Every stage after the clock tree
read the constraints right after the database, before any wire was estimated
or extracted, so the reference was taken on a tree without wires (mean FF
arrival 114.6 ps, against 192.1 ps once wired). With FF alone it was
``u_pack.u_stream.g_entry[4].data[119]``, 7.9 ps early on the wired tree; with
both corners it was a command-table register 0.2 ps from the wired mean. Every
other term of a port's hold path agreed: the driving cell is timed from the
corner's own library (26.24 ps slew at ``pt_in[100]`` in both), and the wires
and the capturing clock were the same.

.. list-table:: Hold slack at FF from three input ports, route-19 (ps)
   :header-rows: 1

   * - session
     - ``pt_in[100]``
     - ``mc_rd_data[100]``
     - ``lrx_flit[100]``
   * - both corners, constraints read before the wires
     - 44.94
     - 31.23
     - 59.08
   * - FF alone, constraints read before the wires
     - 37.46
     - 23.75
     - 51.60
   * - both corners, after the extracted wires
     - 45.11
     - 31.40
     - 59.25
   * - FF alone, after the extracted wires
     - 45.12
     - 31.41
     - 59.26
   * - FF alone, after the sign-off's FF parasitics
     - 42.86
     - 29.11
     - 55.89
   * - the sign-off's FF run
     - 42.45
     - 28.60
     - 55.39

The cause is the flow's, and the flow now reads the constraints once the wires
are estimated (clock tree repair, global route, hold stage, route) or
extracted (final stage, the ECO's stages, the hold table's sessions). Read on
the same wires, the two sessions agree within 0.1 ps, and on the sign-off's
parasitics the flow lands within 0.5 ps of the sign-off; the 3 to 4 ps left
between the flow's own figures and the sign-off's come from the two
extractions and were not traced. The FF session of release 1.3 was therefore
about 7.5 ps pessimistic at these ports, not the two-corner one optimistic,
and the "10 ps easier" of attempts a3 and a4 above was read with this bias;
their databases were not rechecked. The hold stage stays at FF alone, as the
sign-off times a corner. Route-20, the first layout with the change (and with
the spares), has 2,792 hold cells of 219.2 um2 (``make hold-table``, run ht-20) against
route-19's 3,688 and 274.9 um2.

The two port-clock levers of attempts a1 and a4 (asked latencies at the tree
builder, and leaf buffers moved to earlier taps by flow/port_clocks.tcl) were
off in release 1.3 and are taken out of the flow in release 1.4; their results
stand in the tables above.
