First clock tree and routes
===========================

These runs took the placed design (RTL of c6afc5a) through the clock tree,
global and detailed routing. Each was judged at the stage named, and its fix
went into the next run. The flow commit that holds the result is 7110d20.

Clock tree and hold (route-1)
-----------------------------

The first tree had the macros on the register tree and LVT buffers. Hold
repair then added 17,490 buffers at 8,840 endpoints and took setup from +9.3
to -10.4 ps. The hold misses before repair were:

.. code-block:: text

   port->reg u_rdb         522 worst -98.6     reg->macro u_rdb    830 worst -118.5
   port->reg u_unpack      623 worst -59.4     reg->macro u_pack   419 worst -108.6
   port->reg u_passthru    578 worst -86.4     SI pins (scan links) 4,197 endpoints

Three causes were found and fixed in turn:

* Macros on the register tree need 55 ps of hold at their inputs. Their clock
  pins were taken off the net and, after the tree, hung on tree nets about
  40 ps ahead of the registers' mean. Hanging the pins straight on the nets
  loaded them with 25 fF a pin and made the macro clocks 130 ps late, so each
  macro now has its own BUFx8 driver. Macro hold misses fell from about 2,000
  endpoints to under 400.
* SLVT clock buffers took the mean latency from 378 ps to 336 ps at SS, and
  with it the 5% derate between branches.
* Most remaining misses were scan links between flops on different leaves of
  the tree. Each chain was stitched again leaf by leaf after the tree: leaf
  changes along the chains fell from 15,500 to 1,600 and hold buffers from
  13,589 to 7,152.

After this the clock tree repair ended at +6.0 ps setup and +5.2 ps hold, with
32,881 um2 of design area: 15,260 um2 of cells and taps besides the 17,621 um2
of macros. At 62% utilization this sets the core to 281.88 um by 187.92 um,
which every later run uses.

Routing resources and bank places (route-2 to route-7)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow
     - detailed route
   * - route-2
     - new outline; command-table banks west and east of the crossing column,
       25% reserve on every layer
     - 2,135 (M6); the south banks stood at the mouth of a RAM pin channel
     - not run
   * - route-3
     - banks centred on the body of the nearest RAM
     - 1,161 (M6 1,051)
     - not run
   * - route-4
     - reserve 10% on M6 and M7, 20% on M4 and M5, 30% on M2
     - 281 (M6 237)
     - 160 markers at one bank's pin edge, under an M9 strap's via stack;
       routed setup +15.7 ps, hold +2.4 ps
   * - trial
     - routability-driven placement besides the route-4 reserves
     - 359
     - not run, dropped
   * - route-5
     - no reserve on M6 and M7, 15% on M4; bank pairs as wide as whole strap
       steps with their pin edges between straps
     - 39, 43 after repair
     - 292 markers at the two south banks' pins (M4 spacing, end of line)
   * - route-6
     - each bank's pin column on an M5 track and 0.4 um clear of the straps
     - 26
     - 1,555 markers at all four banks' pins
   * - trial
     - pin columns on M5 tracks, 0.7 um clear
     - 59
     - 1,535 markers
   * - trial
     - pin columns half way between M5 tracks, 0.7 um clear
     - 96
     - no marker; setup -22.5 ps, because the macro taps missed their target
       by up to 64 ps
   * - route-7
     - the same bank rule, with macro taps chosen by a fitted delay behind
       the tap
     - 26, 30 after repair
     - no marker, no open, no antenna fault

The register files' pins are 24 nm squares on their M4 edge, and their M4
power rails start 24 nm inside it. The router reached them cleanly only when
the pins lay half way between two M5 tracks, where it leaves them on M4, and
when no strap's via stack stood near them. Rerouting the nets at the route-5
markers (341 markers after) and allowing vias inside the pins (291) did not
help, and neither is kept.

The macro taps first missed by up to 64 ps once taps were limited to inner
tree nets, since the nearest such nets were far. Route-7 lets every ``clk``
tree net serve, fits the delay behind a tap as 53 ps plus 0.2 ps a micron of
stub, and keeps each macro's best tap: the macro clocks end within -10 and
+8 ps of their target, 40 ps ahead of the 325 ps mean.

Results of route-7
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - design area (um2)
   * - clock tree repair
     - +5.4
     - +5.2
     - 32,779
   * - global route repair
     - +18.6
     - +6.7
     - 33,063
   * - detailed route, the flow's own extraction, SS and FF
     - +20.8
     - +7.1
     - 33,063

Global routing used 29% of its capacity. Detailed routing laid 1,205,702 um
of wire and 1,193,884 vias with no marker left. These are the flow's figures;
the sign-off command's own are in the sign-off record.

The netlist of route-7 could not be read back by the sign-off command's
netlist reader: the scan enable tree gave a buffer and its net one name
(``scan_en_tree_0_0``). The nets now carry a suffix, and the runs after
route-7 are made with that change.
