Knickpoint-TL integration notes
===============================

Knickpoint-TL (``knickpoint_tl``) is the transaction layer of the host link of
a DDR5 memory buffer, delivered as one flat hard block on ASAP7. It runs at
1.35 GHz on ``clk`` and has a 100 MHz register port on ``reg_clk``. It holds
about 77,000 synthesized cells and 18 SRAM macros. The data link layer abuts
it on the west edge and the memory controller on the east edge, and the
576-bit read data bus of the neighbouring memory channel crosses it from
south to north. Two databases are handed over with the same outline and pins,
the frozen design and the design carried through the kit update by an ECO.
The behaviour at the ports is given in the interface specification, and the
structure behind it in the design plan.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 284.04 um by 190.08 um (53,990 um2), origin at the south-west corner
   * - core
     - 281.88 um by 187.92 um, 1.08 um inside the die on every side
   * - rows
     - 0.270 um high on a 0.054 um site
   * - signal routing
     - M1 to M7
   * - supply
     - M8 and M9, pins on M9
   * - abstract obstruction
     - the whole outline on M1 to M9 and on the threshold implant layers

The chip cannot route over the block on any metal layer. The neighbouring
channel's bus passes through the block on its own pins instead.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in index order
     - span (um)
     - layers
   * - west
     - link layer, ``lrx_*`` in the lower half and ``ltx_*`` above it
     - y 47.96 to 142.16
     - M4, M6
   * - east
     - memory controller, ``mc_wr_*`` lowest, then ``mc_cmd_*``, then
       ``mc_rd_*``
     - y 47.96 to 142.14
     - M4, M6
   * - north
     - ``pt_out``, then the register port ``reg_*`` east of it
     - x 106.04 to 165.97 and 170.70 to 278.27
     - M5, M7
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``, then ``pt_in``
     - x 6.44 to 100.62 and 106.04 to 165.97
     - M5, M7

The link and memory pins lie within the height of the logic band between the
two macro rows (y 47.90 to 142.18 um).

doc/pin_order.csv is the committed pin order. ``make pin-order`` writes it
with scripts/pin_order.py from the frozen DEF. Its first line names that DEF,
the second gives the die area in um, and each row after the header gives one
of the 3,441 signal pins. The supply pins are not listed.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``pin``
     - port name
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - the die edge that the pin shape touches
   * - ``index``
     - position along the edge from 1, west to east on the north and south
       edges and south to north on the west and east edges
   * - ``layer``
     - layer of the pin shape
   * - ``x``, ``y``
     - centre of the pin shape in um

The ECO keeps every pin, so the frozen and the ECO databases must both match
the file. ``make views`` compares the DEF of each database with it and fails
on any difference in die area, pin set, edge, index, layer, position or
direction. It also checks that each abstract holds exactly the listed pins
with their layers and centres, a power and a ground pin, and an obstruction on
every layer that carries pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty, setup and hold
     - relation
   * - ``clk``
     - south edge, M5, x 6.44 um
     - 740.7 ps (1.35 GHz) in functional mode, 10 ns in scan shift
     - 22 ps and 8 ps
     - drives everything but the register port's handshake side
   * - ``reg_clk``
     - north edge, M7, x 183.44 um
     - 10 ns (100 MHz) in both modes
     - 22 ps and 8 ps
     - asynchronous to ``clk``

Each clock has one tree inside the block, built of SLVT buffers with a skew
target of 20 ps. The chip drives each clock pin and balances it as a sink with
the block's insertion delay, which is the mean clock arrival at the block's
registers. The port budgets below count from that mean arrival, not from the
clock pin. The chip's tree must therefore reach ``clk`` earlier than the
registers at the far end of every port path (the link layer, the memory
controller and the neighbouring channel's flops) by the insertion delay of the
corner. The insertion delay differs by corner, and the chip must balance it
at every corner that it signs off.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival at the registers (insertion delay)
     - 339.6 ps
     - 258.5 ps
     - 215.7 ps
   * - ``reg_clk`` mean arrival at the registers
     - 198.3 ps
     - 151.2 ps
     - 126.5 ps
   * - largest offset of a port register from its clock's mean
     - 24.5 ps
     - 21.0 ps
     - 19.0 ps

The figures are those of the whole sign-off of the frozen layout, route-22
(run signoff-12, its ``clocks`` check; route-21's in run rec21 were the same),
and the largest offsets are on ``clk``.
Every port register must lie within 30 ps of its clock's mean arrival. The
largest skew over the registers of ``clk`` at SS is 38.5 ps (``make
layout-reports``, run lr-21). The ECO layout keeps the clock tree.

Port budgets
------------

Every delay counts from the mean clock arrival at the registers of its clock.
The minimum delays are zero, so an input may change from the mean clock
arrival on, and an output holds at least until it. The project constraints
load every port with 4 fF and drive every input with a BUFx4_ASAP7_75t_R.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - input and output delay, functional
     - share of the period
   * - link layer, west
     - ``lrx_valid``, ``lrx_flit``, ``lrx_seq``, ``lrx_ack_*``,
       ``ltx_ready``
     - ``lrx_ready``, ``ltx_valid``, ``ltx_flit``, ``ltx_seq``,
       ``ltx_ack_*``
     - ``clk``
     - 300 ps
     - 40.5%
   * - memory controller, east
     - ``mc_cmd_ready``, ``mc_wr_ready``, ``mc_rd_valid``, ``mc_rd_data``,
       ``mc_rd_tag``
     - ``mc_cmd_valid``, ``mc_cmd_data``, ``mc_wr_valid``, ``mc_wr_data``,
       ``mc_wr_tag``, ``mc_rd_ready``
     - ``clk``
     - 330 ps
     - 44.6%
   * - pass-through, south to north
     - ``pt_in``
     - ``pt_out``
     - ``clk``
     - 370 ps
     - 50%
   * - register port, north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 5 ns
     - 50%
   * - test, chains 0 to 14
     - ``scan_en``, ``test_mode``, ``scan_in[14:0]``
     - ``scan_out[14:0]``
     - ``clk``
     - 300 ps
     - 40.5%
   * - test, chain 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``reg_clk``
     - 300 ps
     - 3%

In scan shift every port but the register port has 3 ns of input and output
delay against the 10 ns clocks, and the register port keeps its 5 ns. The
resets have no port budget and are described under resets.

Inside the block the flit inputs leave about 390 ps from pin to port register
and the flit outputs about 320 ps from flop to pin, after 30 ps of port
register skew. The block meets these budgets at SS with 5% OCV and extracted
parasitics.

The project constraints take the mean arrival from a procedure of the sign-off
tool and cannot be read by the chip's timer. ``make views`` therefore writes
standalone constraints for each mode and corner as
``build/views/NAME/knickpoint_tl_MODE_CORNER.sdc``, where NAME is ``frozen``
or ``eco``, MODE is ``func`` or ``shift`` and CORNER is ``SS``, ``TT`` or
``FF``. Each port delay is a plain number from the clock pin, written from the
routed design with that corner's parasitics and propagated clocks. A reference
register of each clock stands for the mean arrival, and the first lines of the
file name it with its early and late arrival.

.. list-table::
   :header-rows: 1

   * - delay
     - plain number
   * - input, maximum
     - budget plus the late arrival at the reference register
   * - input, minimum
     - the early arrival at the reference register
   * - output, maximum
     - budget less the early arrival at the reference register
   * - output, minimum
     - the late arrival at the reference register, negated

The standalone files set no driving cell, because the chip drives the inputs
with its own cells.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop ``reset_sync`` in its own clock domain, and the core reset
enters the ``reg_clk`` domain through a synchronizer of its own. The paths from
the reset pins are bounded to one ``clk`` period with no hold check, so the
chip can release a reset at any time relative to either clock.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - core, with the link layer and the memory controller
     - 8 ``clk`` cycles and 4 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - register port
     - 4 ``reg_clk`` cycles and 8 ``clk`` cycles

Both clocks must run during a reset for these lengths to hold. The link layer
and the memory controller must be reset with ``rst_n``, because the block
drops every transfer in flight and expects no read data afterwards for a
command issued before the reset. Every ready and valid output is low from the
edge at which a core reset takes effect until the block leaves reset, as the
interface specification gives it, and ``reg_ack`` falls. A register port reset
alone leaves the core running and abandons a register access in flight. The
pass-through flops have no reset, so ``pt_out`` keeps its two-cycle delay
through a core reset.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - pin
     - functional
     - scan shift
   * - ``test_mode``
     - low
     - high, so both reset synchronizers pass their input straight through
   * - ``scan_en``
     - low
     - high, so every scan flop takes its scan input and every clock gate is
       held open
   * - ``rst_n``, ``reg_rst_n``
     - driven by the chip
     - high
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``scan_out`` undefined
     - one chain each

The block has 16 scan chains of mux-D scan flops, 15 on ``clk`` and one on
``reg_clk``. Both clocks run at 100 MHz in shift. Because ``test_mode``
bypasses the reset synchronizers, the resets reach the flops straight from the
pins in test, and the tester holds both resets inactive through the shift.
Only the functional and shift modes are constrained. The pass-through flops
are on the chains, so ``pt_out`` carries scan data while ``scan_en`` is high.
The reset synchronizer flops are on no chain.

The chains are stitched by location after the first placement and stitched
again leaf by leaf after the clock tree, each keeping its flops. ASAP7's scan
flop has only an inverted output, so every flop inverts and a chain of odd
length returns its input inverted. scripts/scan_chains.py lists the chains of a
netlist, and ``make scan-shift`` shifts a pattern through every one. The frozen
netlist gives these chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``clk``
     - 1,367
     - inverted
   * - 2, 5, 8, 11, 14
     - ``clk``
     - 1,368
     - not inverted
   * - 15
     - ``reg_clk``
     - 64
     - not inverted

Power
-----

The supply pins VDD and VSS are the M9 straps, which run the full height of
the block and take the bumps directly. There are 44 straps of each net. The
block has no other supply pin, and the chip connects on M9 alone.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - M1, M2
     - rails along every row
     - 0.018 um
     - one row (0.270 um)
   * - M8
     - one east-west strap along the middle of every row, VDD and VSS
       alternating row by row, left out over the macros
     - 0.14 um
     - one row
   * - M9
     - north-south straps, VDD centred at x = 2.08 um + k × 6.4 um and VSS
       3.2 um east of each
     - 1.6 um
     - 6.4 um for each net

Via stacks join the M9 straps to the M8 straps, the rails and the macros' M4
supply pins. The grid builder leaves M8 out over the macros, so a macro's M9
straps are joined to the rest of the grid where they leave the macro. Every
M8 strap that reaches an M9 strap of its net crosses it fully, or ends at its
edge, and every M8 to M9 via is centred on its M9 strap. Crossings of M8
straps and the macros' stacks have 14 cuts, and the stacks to the rails have
2. On the VSS strap at x 42.88 to 44.48 um, which lies over the west edge of
each bank-0 high RAM of the data buffers and over the rows beside it, an M8
bar under the strap joins the macro's stacks to the rail stacks, and the
macro's stacks have 2 cuts or none of their own (the design plan, section
Clock tree and power).

The drop analysis assumes flip-chip bumps on a 50 um grid whose first site is
25 um from the die's south-west corner in x and y, which gives six columns and
four rows. VDD and VSS alternate like a checkerboard, with VDD at the corner
site, so each net has 12 bumps. Each bump is a 16 um pad fed on the M9 straps
of its net under it, at points 4 um apart along each strap.
scripts/power_sources.py writes these points into
signoff/knickpoint_tl.power.toml from the final DEF. The drop figures hold
only for this bump map.

The block is one flat level, so its grid takes the whole drop budget of 3% of
each rail (21 mV at 0.7 V). The analysis is static and holds the bump points
at the ideal supply, so the drop in the bumps and the package is not part of
the figure.

The figures come from the whole sign-off of route-22, the frozen layout, in run
signoff-12, and from scripts/macro_drop.py on that run's drop files (``make
macro-drop`` in signoff-12); route-21's in runs rec21 and md-21 were the same.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - worst static drop at a standard cell, VDD and VSS
     - 15.5 mV and 17.1 mV
     - 21 mV
   * - worst static drop at a macro's pins, as ``make macro-drop`` estimates
       it
     - 18.3 mV
     - 21 mV
   * - power at TT with the workload's activity
     - 101.6 mW
     - none
   * - of which the macros, at the specification's figures
     - 42.0 mW
     - none

The sign-off's analysis reports a macro's drop at one M1 point in the macro's
middle, where the layout has no M1; the macro's current enters its network at
the macro's own M4 pins. Its resistor network leaves out the M9 strap at each
macro's edge, where the strap passes from the band onto the macro, and joins
the strap's piece over the macro only from its far end, so the figure at the
register files is not the layout's (runs/closure.rst gives the resistors). The
project's ``make macro-drop`` stands in: the worst drop of the cells at the
ends of the straps that cross each macro, plus the macro's current along those
straps fed from one end and through its stacks. It is an estimate, not an
analysis of the network. The power is an
estimate, because the macros count at the specification's figures and the
activity comes from a simulation without cell delays.

Pass-through bus
----------------

The bus carries 576 bits of the neighbouring channel's read data from its PHY
south of the block to its controller north of it. ``pt_in[i]`` enters on the
south edge and ``pt_out[i]`` leaves on the north edge at the same x, within
half a track, on the same layer (M5 or M7). All 1,152 pins lie in the crossing
column, at x 106.04 to 165.97 um, so the chip routes the bus straight through
in x.

Inside the block the bus has two flop stages on ``clk``, with no reset and no
logic between them, so ``pt_out`` in cycle n equals ``pt_in`` in cycle n - 2.
The first stage fills 14 rows at the south side of the logic band, from
y 47.90 um, and the second 14 rows at its north side, up to y 142.18 um. Each
flop sits under its pins and is fixed, and the ECO keeps every one in place.

.. list-table::
   :header-rows: 1

   * - segment
     - length
     - time
   * - neighbour's PHY flop to ``pt_in``
     - outside the block
     - 370 ps input delay
   * - ``pt_in`` to the first stage, over the south macro row
     - about 50 um
     - the rest of the period
   * - first stage to second stage
     - about 87 um
     - one period
   * - second stage to ``pt_out``, over the north macro row
     - about 50 um
     - the rest of the period
   * - ``pt_out`` to the neighbour's controller flop
     - outside the block
     - 370 ps output delay

The neighbour's own flops are far from the block, so at each pin the period is
split equally between the neighbour's wiring and the block's. The
pass-through flops are scan flops on the chains and pass data only while
``scan_en`` is low.

Macro models
------------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
   * - fakeram7_64x256
     - 10
     - write buffer (4), read buffer (4), replay buffer (2)
   * - fakeregfile_128x64
     - 4
     - command table banks
   * - fakeregfile_64x64
     - 4
     - check bits of the data buffer banks

The kit gives the macros' Liberty views at the typical corner only. They are
read at every corner with 10% added to their delays and checks each way, so
every SS and FF figure of a path through a macro is an estimate, and so are
the power and drop figures. The timing models of the hand-off views read the
same typical views.

The power analysis counts each macro at the specification's figure, 3 mW for
each 64x256 RAM and 1.5 mW for each register file (42 mW in all). The kit's
views state a flat energy for every clock edge that the analysis would add to
that figure, so the power and drop analyses read build-time copies of the views
without their power groups, written by scripts/macro_views.py with every timing
group unchanged.

The kit has no simulation model for the RAM and a register file model with
other ports than its LEF and Liberty, so the macros' models are the project's
own (macros/). The netlists instantiate the macros by their kit names.

Kit update and ECO
------------------

The kit was updated after the design was frozen. The update bans some
standard cells and raises wire capacitance, and ``make kit-update`` applies it
at build time from the installed kit into ``build/kit``. The DRC and LVS decks,
the LEF and the GDS of the kit are unchanged.

.. list-table::
   :header-rows: 1

   * - change
     - extent
   * - banned cells
     - every AOI and OAI cell with three input groups, the two smallest drive
       levels of the SLVT buffers and inverters, and the smallest SLVT scan
       flop of each family
   * - wire capacitance
     - 10% more on M1 to M3 and 6% more on M4 to M7, coupling included, in the
       placement RC and the extraction rules
   * - unchanged
     - resistance, vias, M8 and M9

The ECO works on the frozen routed database. It replaces every banned
instance, repairs slew, capacitance, setup and hold where a path needs it, and
routes the touched nets again. A banned buffer, inverter or scan flop takes
the next allowed drive of its family where the sites beside it are free, and
otherwise the allowed twin of the same footprint at the next threshold. A
three-group AOI or OAI cell becomes two cells of two groups each. Changes
other than the replacements are held to 5% of the frozen instances.

The outline, the pins, the macros, the taps and the pass-through flops stay
where they are, and a pass-through flop may change its master only in its
place. ``make eco-checks`` compares the ECO DEF with the frozen DEF for these
objects, for banned instances and for the share of changed instances. The
chip's floorplan and its routing to the block serve both databases.

The ECO database has its own views, extracted with the updated rules and timed
with the updated Liberty, and these replace the frozen views in a chip built
with the updated kit. It also has its own sign-off configuration, with the same
limits as the frozen design and a list of what it keeps from the frozen
database.

The ECO's report ``build/eco/reports/eco_changes.rpt`` counts the swapped,
replacement, resized, added and removed cells against the frozen database in
the same way as the checks.

Steppings
---------

The block is stepping B0, a new layout of every layer, and ``ID`` reads
0x4B50_0110. It replaces steppings A0 (0x4B50_0100) and A1 (0x4B50_0101, a
metal-only change of A0). B0 keeps A1's function and corrects three faults
that A0 and A1 show at their ports.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and A1
     - B0
   * - ``TX_TEMPLATE_EN`` bits 0, 1 and 15
     - as written, so a value without them can stop the transmit stream
     - read as one whatever is written
   * - ``RX_ERRORS`` and ``TABLE_ECC``
     - several events of one cycle are added over later cycles, and a clear
       does not reach those still to be added
     - every event of a cycle is added in that cycle
   * - read and write data buffers after a stall
     - about half a line per cycle while lines arrive every other cycle
     - the full rate of the transmit stream and of ``mc_wr``
   * - ``REPLAY_TIMEOUT`` of 0
     - acts as 65536 at A0, turns the time-out replay off at A1
     - turns the time-out replay off

With the time-out off a flit lost at the end of a burst is recovered only by a
nak that a later flit brings about, or once a nonzero value is written, and
the responses and credits that it carries are held up until then
(doc/interface.rst). Software should turn the time-out off only for link
bring-up. A write of a nonzero value with flits outstanding can start the
first time-out up to 65,536 cycles later than the value, since the count runs
on while it is off.

B0 keeps the outline, pins, pin order and macro places of A0 and A1, so the
chip's floorplan and routing to the block serve all three. Like A0 it carries
82 groups of spare cells in its base layers and a stepping byte from tie cells
(doc/plan.rst), so that a later change can be made in metal alone.

Hand-off views
--------------

``make views`` writes the views of the frozen database into
``build/views/frozen/`` and, once ``build/eco/final.odb`` exists, those of the
ECO database into ``build/views/eco/``. The views are made from finished
databases and never start the flow. A missing input stops it with its name,
and so does a GDS older than the DEF of its database, which ``make gds`` must
then merge again.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``knickpoint_tl.gds``
     - the routed layout merged with the cell layouts
   * - ``knickpoint_tl.lef``
     - abstract with outline, signal pins, the VDD and VSS pins on the M9
       straps, and the obstruction
   * - ``knickpoint_tl.v``
     - netlist with supply connections and every physical cell (fill, decap,
       taps)
   * - ``knickpoint_tl_logic.v``
     - netlist without fill, decap and tap cells
   * - ``knickpoint_tl_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed database
   * - ``knickpoint_tl_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode at each corner
   * - ``knickpoint_tl_func_SS.sdc`` to ``_FF.sdc``,
       ``knickpoint_tl_shift_SS.sdc`` to ``_FF.sdc``
     - standalone constraints of each mode at each corner

ASAP7 has a single set of extraction rules, so the three SPEF files are one
extraction and the typical and fast files are copies of the slow one.

Each timing model is written in a session of its own with only its corner's
Liberty loaded, because the fast model takes the slow corner's clock to output
delays when several corners share a session, which hides hold misses at the
chip. The session reads the corner's parasitics and its standalone functional
constraints with clocks propagated, so the model's arcs include the block's
clock tree. A driving cell on the clock pin would be counted into every arc,
so the standalone files set none. The models cover the functional mode alone.
``scan_en`` and ``test_mode`` carry no arc there, and inputs that no logic
reads (``lrx_flit[63:20]`` and ``reg_wdata[31:16]``) carry no check. The
exceptions of the internal crossings are left out of the model, and the resets
keep their setup checks from the one-period bound with no hold check.

The standalone constraints are never more optimistic than the project
constraints. In a build of the frozen views from an earlier layout (run route-13a) the input slacks agreed
exactly and the output slacks read 4 to 16 ps less, because a plain
number shares no clock path with the launching register and loses its clock
reconvergence credit. Two inputs missed hold at FF without the board driver,
``reg_wdata[0]`` and ``pt_in[79]`` by up to 2.8 ps, and passed by 4.3 and
8.6 ps with it, which is how sign-off times them. The chip must give these
inputs the same few picoseconds of hold.

``scripts/sdc_standalone.py check`` fails a standalone file that sources a
file, reads a variable, calls anything but the object queries in brackets, sets
a driving cell, or gives a port delay that is not a plain number.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``views``
     - every view of the frozen database, and of the ECO database when it
       exists, with the pin order and abstract checks
   * - ``view``
     - the views of one database, given by ``VIEW_NAME``, ``VIEW_ODB``,
       ``VIEW_DEF``, ``VIEW_GDS``, ``VIEW_SPEF_RULES`` and ``VIEW_LIBS``
   * - ``pin-order``
     - writes doc/pin_order.csv from the frozen DEF
   * - ``pin-order-check``
     - compares the frozen DEF, and the ECO DEF when it exists, with the
       committed order
   * - ``pin-order-selftest``
     - requires status 1 for a DEF with two pins swapped and for an abstract
       without supply pins or obstructions, and status 2 for an unreadable DEF
   * - ``standalone-sdc-selftest``
     - requires status 1 from the SDC check for each faulty case in
       tests/cases/ and status 2 for a file that cannot be parsed

What is not signed off
----------------------

Both layouts are signed off: ``make signoff`` on a clean checkout (run
signoff-12) said SIGNOFF PASS on the frozen and on the ECO layout. The items
below are what the sign-off does not cover.

* Hold inside the block is +1.8 ps at FF on the frozen layout and +3.0 ps on
  the ECO layout (run signoff-12), on paths from the data buffers'
  hold registers into the RAMs' write data, whose timing views exist only at
  the typical corner, so both figures are estimates. The flow repairs hold to
  5 ps after routing, and the sign-off's extraction reads flop-to-macro paths
  a few ps worse than the flow's (runs/hold_repair.rst). The block has not
  been timed inside a chip, flat or through its models, so how much of it a
  chip's own parasitics and clock arrival leave is not measured.
* The power at TT is 101.6 mW on the frozen layout, above the 96.7 mW that
  release 1.3 set as the project's target; the macros count at the
  specification's figures and the activity comes from a simulation without
  cell delays, so it is an estimate.
* The accuracy of the timing models against the layout is not measured, since
  no chip has been timed with a model against the same chip timed flat. The
  models rest on typical-only macro views, so their SS and FF figures are
  estimates.
* No chip has been routed against the abstract. It is checked only for its
  pins, supply pins and obstructions.
* The GDS view is a copy without a check of its own, and the netlist views are
  not compared with each other or with the RTL here. The flow's equivalence
  check covers the final netlist.
* The shift mode has constraints but no timing model.
