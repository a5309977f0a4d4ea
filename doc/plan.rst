Knickpoint-TL design plan
=========================

Knickpoint-TL (``knickpoint_tl``) is the transaction layer of the host link of a
DDR5 memory buffer on ASAP7. Flits of 512 bits arrive from the data link layer
on the west edge. Their command headers become memory commands on the east
edge, and their data slots become write lines. Read data from the east edge is
packed with responses and credit returns into flits that leave on the west
edge. A 576-bit bus of the neighbouring memory channel crosses the block from
south to north through two flop stages. The block sustains one flit per cycle
in each direction at 1.35 GHz.

What the ports and registers do is specified in the interface specification.
This plan gives the structure, the pipelines, the memories, the clocking, the
floorplan and the budgets behind them.

The block is one flat sign-off level. At about 80,000 cells it fits one level,
and both flit buses and the crossing bus span the whole outline, so a partition
edge would cut about 1,600 wires for no gain. Timing is therefore flat, and no
hierarchical budget is needed.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - macros
   * - flit unpacker
     - ``tl_unpack``
     - ``lrx`` port register and skid, sequence check and acknowledgement,
       template decode, bank choice, header lanes, chunk steering
     - none
   * - command table
     - ``tl_cmd_table``
     - allocation by bank, SEC-DED (64,57), tag lookup, progress counters,
       32-deep command queue, ``mc_cmd`` port, command credits, read-buffer
       reservation
     - 4 fakeregfile_128x64
   * - write data buffer
     - ``tl_wdb``
     - line assembly, bank steering, SEC-DED (72,64) per chunk, drain to
       ``mc_wr`` in command order after the command, write-line credits
     - 4 fakeram7_64x256, 2 fakeregfile_64x64
   * - read data buffer
     - ``tl_rdb``
     - ``mc_rd`` port, bank steering, SEC-DED per chunk, ready lines in arrival
       order
     - 4 fakeram7_64x256, 2 fakeregfile_64x64
   * - response packer
     - ``tl_pack``
     - stream and response queues, host credits, template choice, slot mux,
       ``ltx`` port register and skid
     - none
   * - replay buffer
     - ``tl_replay`` (inside ``tl_pack``)
     - sequence numbers, window, acknowledgements, replay sequencer, time-out,
       replay limit
     - 2 fakeram7_64x256
   * - register port
     - ``tl_regs``
     - ``reg_clk`` handshake, synchronizers, registers in the ``clk`` domain
     - none
   * - pass-through
     - ``tl_passthru``
     - two 576-bit flop stages on ``clk``
     - none

Wrappers hold every macro and special cell: ``sram_64x256``,
``regfile_128x64``, ``regfile_64x64``, ``clock_gate`` (ICG), ``sync_2ff`` and
``reset_sync``. The signals between the units and their timing are given in
the unit boundaries document.

``HEADER_LANES`` sets how many command headers of a flit are taken in one
cycle. The command table always has four banks, so the 18 macros stay the same
at 2, 3 and 4 lanes. The cell counts that set it are in runs/.

Memories
--------

The kit ships no model for fakeram7_64x256 and a fakeregfile model with other
ports than its LEF and Liberty, so the project has its own models (macros/).
Their timing is the Liberty's: 218 ps from the clock to read data (240 ps with
the 10% derate for a typical-only view) and 50 ps of setup and hold on every
input.

.. list-table::
   :header-rows: 1

   * - macro
     - ports
     - read
     - write
     - read of the word being written
   * - fakeram7_64x256
     - one port: ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``
     - ``rd_out`` takes the word at the edge where ``ce_in`` is high and
       ``we_in`` low
     - whole word at the edge, no mask; ``rd_out`` keeps its value
     - not possible (one port)
   * - fakeregfile_128x64, fakeregfile_64x64
     - write port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``,
       ``wmask_in``) and read port (``rclk``, ``ren_in``, ``raddr_in``,
       ``rdata_out``)
     - ``rdata_out`` takes the word at the ``rclk`` edge where ``ren_in`` is
       high
     - masked bits at the ``wclk`` edge
     - undefined (the model returns X); the design never does it

Both clocks of a register file are tied to ``clk``.

Pipelines
---------

Cycles count port to port: a transfer on an input port in cycle 0 is captured
at edge 1.

.. list-table::
   :header-rows: 1

   * - edge
     - receive path, flit in to command out
     - transmit path, read data in to flit out
   * - 1
     - ``lrx`` port register and skid
     - ``mc_rd`` port register; check bits encoded after it
   * - 2
     - sequence check, template decode, bank choice
     - table read at the memory tag; line written to a read-buffer bank and
       marked ready
   * - 3
     - headers take their banks' prefetched rows; the first enters the
       ``mc_cmd`` output register (latency 3), the others the queue; chunks to
       the write buffer
     - table entry checked and corrected; buffer read of the oldest ready line,
       issued from registered state
   * - 4
     - check bits encoded, table written; the second command leaves
     - buffer data checked and corrected into the stream queue; template chosen
   * - 5
     - the third command leaves
     - slot mux into the ``ltx`` output register (latency 5)
   * - 6
     - the fourth command leaves (latency 6)
     - spare

The memory controller answers a command no sooner than the cycle after it, so a
lookup at edge 2 of a returning line never reads an entry before its write at
edge 4 of the command. The RAM read, ECC check and slot mux cannot take more
stages without breaking the transmit bound, so each is one stage.

The transmit template choice is a one-cycle loop over ready state, credits and
replay state, because the next flit's credits and sequence number depend on it.
Its inputs are registered flags: stream words ready or arriving at the next
edge (saturated at 9), the offset of the next data header in the stream (0 to
8), responses ready (saturated at 7), response credits at least k for k from 1
to 7, a read-line credit, replaying, window full, room in the output skid, and
room in the response queue. The skid must have room for two more flits when a
flit was chosen or replayed in the cycle before, and for one otherwise. A replay
ends with its last read, so a new flit can follow the last replayed one in the
next cycle. The loop holds no adder. The
next value of every flag is computed ahead for each of the 16 templates and
selected by the choice. The slot mux and the stream pointers come after the
choice register.

Command table
-------------

Each bank is one 128x64 register file. An entry holds the address (40 bits),
length (2), host tag (9), opcode (1) and state in 57 bits with 7 check bits.
The memory tag is the entry index {bank, row}. Each bank keeps a prefetched free
row, so allocation takes it without a search. Progress counters (lines returned
per entry) live in flops beside the table, so a bank's write port serves
allocation alone. A bank's read port serves read-data lookups first and
write-completion lookups second. Command issue never reads the table, because
the 32-deep queue holds whole commands. The queue covers the credit round trip
at one command per cycle.

A read leaves the queue only once read-buffer lines for its whole length are
reserved, so ``mc_rd_ready`` falls only in reset.

Data buffers
------------

Each data buffer has 128 lines in two banks of 64. A bank is two 64x256 RAMs
side by side for the 512 data bits and a 64x64 register file for the 64 check
bits. Lines alternate banks in arrival order, and each bank is a circular
buffer, because lines leave in the order in which they arrived. A bank
therefore never holds more than 64 of the 128 lines. The caller reserves a line
for every write (the command table for read data, the write-line credits for
write data), so a write always finds room.

A write never goes into the bank that is being read in its cycle. A write whose
turn falls on that bank waits one cycle in a hold register, which keeps the line
with its check bits, and is written at the next edge. Lines alternate banks, so
the read of the next cycle, if there is one, is of the other bank, and the held
line always goes in at once. The new write of that cycle belongs to the other
bank. It goes straight in, or into the hold register as the held line leaves
it when it meets that cycle's read. Both banks can therefore be written at one
edge, and each bank has its own register for the check bits that follow the
data. A held line is never the oldest line: the read that made it wait was of
a line of the same bank, at least two places older, and the line between the
two is read first.

Reads never wait for writes, and writes never stall. Each buffer gives out a
line in every cycle in which its reader asks for one and a line is stored,
whatever the pattern of writes, so the read buffer keeps the stream at 7/9
lines per cycle after a stall has filled it, and the write buffer drains at the
rate of ``mc_wr``. Without the hold register a write that met the bank being
read made the read wait. With a write every other cycle after a stall, each
write met the bank of the next line, and the read moved only between writes, at
1/2 line per cycle. Steering such a write to the other bank (with each line's
bank kept in a bit) avoids that case but builds runs of lines in one bank.
Writes in consecutive cycles, or a nearly full buffer, then leave no room in the
other bank while a run is read, and reads wait again, down to about 0.53 lines
per cycle. The hold register costs 578 flops in each buffer, loaded through a
clock gate only in cycles in which a write meets a read of its bank.

The read enable reaches the RAM pins. It depends on the reader's request, the
flag that a line is stored and the bank of the oldest line (bit 0 of the read
pointer), and on no write.

The check bits of a line reach the register file one edge after its data reach
the RAMs, from a register, because the encoder's output cannot also cross to the
register file's pins in the same stage. A read of that row at the same edge takes
the check bits from the register instead.

The write buffer assembles eight chunks into a line in flops before it writes
the line, because the RAMs have no write mask. It drains lines in command order
and offers a line only after its write's command has left on ``mc_cmd``.

Replay buffer
-------------

The replay buffer holds the last 64 transmitted flits at index ``seq[5:0]``,
the lower and upper 256 bits in one RAM each. A new flit is written in the
cycle after it leaves the slot mux. Acknowledgements are cumulative, and the
window is at most 64. A nak of sequence number N sends flits N to the newest
again, unchanged and in order, so the order of a tag's lines and response
holds. Flits already in the output stage drain first, and no new flit is chosen
until the replay ends.

Clocks, resets and crossings
----------------------------

``clk`` drives everything but the register port's handshake side. ``reg_clk``
has only the port registers, the acknowledge synchronizer and the handshake
state. ``reg_req`` crosses to ``clk`` in a two-flop synchronizer, and the
address, data and write are then sampled in the ``clk`` domain as a qualified
crossing. The done level crosses back in a two-flop synchronizer, and
``reg_rdata`` is loaded from the ``clk`` domain's read-data register as a
qualified crossing.

Each reset is asserted asynchronously and released through a ``reset_sync`` of
two flops in its own domain. Every other control flop is reset synchronously
from that output, because no ASAP7 scan flop has an asynchronous reset. Data
registers that a valid qualifies need no reset, and the pass-through flops have
none. The core reset also enters the ``reg_clk`` domain through its own
``reset_sync``, so that ``reg_ack`` falls during a core reset.

The minimum reset lengths of the interface specification follow from this:

- ``rst_n``: 8 ``clk`` cycles cover the two synchronizer stages and a margin
  for the synchronous reset of every pipeline stage. 4 ``reg_clk`` cycles let
  the ``reg_clk`` side see the reset and the ``clk`` side's done level fall
  through its two-flop synchronizer before the reset ends.
- ``reg_rst_n``: 4 ``reg_clk`` cycles cover its synchronizer, and 8 ``clk``
  cycles the request synchronizer in the ``clk`` domain.

In ``shift`` mode ``test_mode`` and ``scan_en`` are high, the reset
synchronizers pass their input straight through, and clock gates are held open
by their test enable (``scan_en``). The SDC bounds every crossing by a
``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``.

Scan
----

Flops are swapped for mux-D scan flops after the floorplan and stitched by
location after the first global placement, in 15 chains on ``clk`` and one on
``reg_clk`` (``scan_in[15]``, ``scan_out[15]``). The pass-through flops are on
chains. The reset synchronizer flops are not, and no chain ends on a
synchronizer's first stage. ASAP7's scan flop has only an inverted output, so
chains invert, and the scan shift simulation accounts for it.

The scan enable reaches every scan flop and the test enable of every clock gate
through one buffer tree of BUFx4 cells, at most 24 loads to a buffer, split by
location level by level (910 buffers in three levels). Placement buffers the
clock gates' test enables with inverter chains of its own, which the scan
stitch takes out before it builds the tree. Because ``scan_en`` and
``test_mode`` are held by case analysis in the functional constraints, their
nets have no timing arcs, so the flow lifts that case analysis for its slew and
load repair.

Once the clock tree is built, each chain keeps its flops but is stitched again
leaf by leaf, and the flops of a leaf nearest first. A link between flops of
one leaf needs no hold buffer, while a link between leaves of different
branches often needed three. Ordering the leaves by the chain's strip cut the
links that change leaf from about 15,500 to 1,600 and the hold buffers from
13,600 to 7,200 in run route-1. Since release 1.1 the leaves are taken down the
clock tree, each branch in turn and the nearest first, so that the two flops
of a link hang on one leaf or on sibling branches: route-16 holds 8,289 hold
buffers against 9,759 in route-15, ordered by the strip. The walk that finds
a chain's flops follows every buffer and inverter behind a flop's output, and
the stage fails unless the chains hold every scan flop.

Floorplan
---------

The outline is a 1.5:1 rectangle with the long edges north and south. It is
set at RTL freeze from the cell area measured after scan, clock tree and
repair in run route-1: 15,260 um2 of standard cells and taps and 17,621 um2 of
macros at 62% utilization give a core of 281.88 um by 187.92 um (52,970 um2).
With a margin of 1.08 um the die is 284.04 um by 190.08 um (53,990 um2). The
plan's first estimate of 13,000 um2 of cells gave 272 um by 181 um.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north row, against the north edge
     - replay upper half at the west end, read buffer banks 0 and 1 east of it
   * - south row, against the south edge
     - replay lower half at the west end, write buffer banks 0 and 1 east of it
   * - band between the rows, about 87 um
     - west third: unpacker (south side) and packer with replay control (north
       side); centre: command-table banks against the rows, ECC and
       scoreboard; east third: command queue, write drain, read data input
   * - crossing column, centre
     - ``pt_in`` and ``pt_out`` pins at x of about 106 to 166 um on M5 and M7,
       first flop stage at the band's south side, second at its north side

Macros are unrotated or mirrored about the y axis, because their pins are on one
vertical edge on M4. Each pin edge faces a channel of about 10 um, and its wires
climb to M5 and M7, which are free over the macros. Link pins sit on the west
edge within the band's height, ``ltx_*`` above ``lrx_*``. Memory-side pins sit
on the east edge, ``mc_rd_*`` above ``mc_cmd_*`` above ``mc_wr_*``. ``reg_*``
pins are on the north edge east of the crossing, and the clock, reset and test
pins on the south edge west of it. The 576 crossing pins need about 1.3 M5
tracks each, so the column is 60 um wide with pins on M5 and M7. The
pass-through flops are placed by script under their pins and fixed, because the
ECO must not move them.

Each pair of command-table banks is centred on the body of the RAM nearest the
crossing column, the south pair west of it and the north pair east of it, with
a 10 um pin channel on its outer sides. A bank at the mouth of a RAM pin channel
blocks the channel's wires (run route-2). The banks' power rails are M4 bars
across their width, and the router could not reach their pins where an M9
strap's via stack stood near the pin edge or where the pins lay on an M5 track.
Each bank is therefore placed with its pin column half way between two M5
tracks and at least 1.5 um from the centre line of every M9 strap, where the
stacks stand (run route-7). Wider M9 straps widen those stacks, and at 1.92 um
the router could not reach 46 pin accesses there (run route-13 trial).

Clock tree and power
--------------------

One tree serves ``clk``, with clock gates in ``clock_gate`` wrappers on the wide
pipeline registers, and one serves ``reg_clk``. Both are built of SLVT buffers
(BUFx4 to BUFx12f, a BUFx16f at the root), which cut the mean latency at the
slow corner from 378 ps in LVT to 336 ps and with it the 5% derate between
branches. The tree is built with a skew limit of 20 ps.

The macros' clock pins are taken about 40 ps ahead of the register leaves. The
fakeram inputs need 50 ps of hold (55 ps with the 10% derate) at every corner,
and the early macro clock covers most of it and gives the read paths the same
time back. The macro clock pins are taken off the net while the register tree
is built. Each macro then gets its own SLVT BUFx8 beside its clock pins, since
a register file's two clock pins load 50 fF, and the buffer's input joins the
``clk`` tree net whose arrival, plus the measured delay of buffer and stub,
lands nearest to 40 ps before the registers' mean. A few passes fit that delay
and keep the best net for each macro. Port registers stay within 30 ps of the
mean arrival.

Hold is repaired on the global routes and after routing, not on the
placement's estimates after the tree, and only hold repair may use the kit's
delay cells (HB1xp67 to HB4xp67, RVT and LVT) and the RVT buffers, which give
more delay for their area than the LVT buffers and leak less. The input
buses' registers need the most: their hold check counts from the mean arrival
taken early against their own clock taken late. After the setup and hold
repair on global routes, a stage with the fast corner alone times hold as the
sign-off does, one corner a session (with both corners loaded, the input
ports' hold read about 10 ps easier). It takes out the hold cells whose loads
keep 8 ps without them, which the repair's later passes leave behind when
they pad a port's net ahead of its buffer, and pads only the ends that miss
5 ps, in two rounds and once more after legalizing. After routing, the repair
pads only ends that miss 5 ps. Release 1.3's frozen layout holds 3,688 hold
cells of 274.9 um2 against release 1.2's 8,553 of 692.4 um2
(runs/hold_repair.rst). Clocking the port registers ahead of the mean was
tried twice and not kept: asked of the tree builder, it delayed every other
register and cost 4 mW of clock power; by moving leaf buffers to earlier taps,
it gained too little.

The design is one level, so its timing is flat: every check reads the whole
layout, and no block timing views are involved.

Global routing reserves 30% of M2, 25% of M3, 15% of M4 and 20% of M5 for pin
access and detailed routing, and none of M6 and M7. Over the macro rows and
the banks only M5 to M7 are free, so east-west wires there have M6 alone, which
overflowed with the stock 25% on every layer (run route-3).

Signals use M1 to M7. The grid has M1 and M2 rails of 0.018 um, a 0.14 um M8
strap along the middle of every row (the nets alternating row by row), 1.6 um
M9 straps at a 6.4 um pitch for each net, and via stacks from M9 to the rails
and to the macros' M4 pins. The M8 straps are as wide as the 40 nm stack pads
at the row edges allow with 43 nm between them. The grid builder leaves M8 out
over every macro, so a macro's M9 straps are joined to the rest of the grid
where they leave it. An M8 strap that ends at a macro's halo inside an M9
strap of its net is run on to that strap's far edge, so that every crossing
is full, and every M8 to M9 via sits on its strap's centre line. The macros'
stacks end in the same 14-cut via as a strap crossing, because the drop
analysis joins a strap's nodes in order of position and broke the strap where
2-cut and 14-cut vias alternated (runs/grid_crossings.rst). ``make
macro-drop`` estimates the drop at the macros' pins beside the sign-off's
figure.

One M9 strap of VSS, at x 42.88 to 44.48 um, lies over the west edge of each
bank-0 high RAM of the two data buffers and over the rows beside it. There
the run-on M8 ends and the widened macro stacks met the rail stacks at
unrelated heights and broke the kit's M8 and V8 rules (runs/release_1_7.rst).
A stage after detailed routing, flow/grid_fix.tcl, mends such straps in M8 and
V8 alone: it cuts the M8 ends back to the strap's near edge and removes their
crossings, and puts one M8 bar, 0.88 um wide, under the strap along the
macro's height, which joins the macro's stacks to the rail stacks' pads. Each
macro stack has the rail stacks' two-cut via on the centre line where its
cuts keep the V8 spacing of 57 nm from every other cut, and reaches M9
through the bar where they would not (45 of the 122). On route-21's routed
database it cut back 175 ends and removed 297 vias, and the cells, their
places and every wire below M8 stayed as they were routed. ``make
grid-rules`` and ``make eco-grid-rules`` measure the kit's M8, M9 and V8 rules
over the whole GDS, each spacing chosen by the whole lengths of the two
facing edges, since the sign-off's deck reads a sample of the die's windows
and does not judge a tip beside a side (M8.S.2).

The drop analysis feeds each rail from bump sites on a 50 um grid, VDD and VSS
alternating like a checkerboard, each a 16 um pad on the M9 straps. A bump
pitch of 50 um is a usual flip-chip pitch, and the checkerboard puts a rail's
nearest bumps 71 um apart diagonally, so no point of the block is more than
about 35 um from a pad of each rail. The feed points are the M9 straps of the
rail under each pad, 4 um apart along each strap, and scripts/power_sources.py
writes them from the final DEF.

Each macro counts at the specification's power alone: 3 mW for each 64x256 RAM
and 1.5 mW for each register file. The kit's Liberty views of the macros state
a flat energy of 1.345 pJ for every clock edge, which the analysis would add to
that figure (about 3.6 mW for each clock pin at 1.35 GHz), so the power and
drop analyses read build-time copies of the views without their power groups,
written by scripts/macro_views.py with every timing group unchanged. The power
figure is an estimate, since the macro figures are the specification's and the
activity comes from a run without cell delays.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 740.7
   * - scan flop clock to output, LVT x1 at SS (SLVT 57)
     - 73
   * - scan flop setup, LVT (SLVT 20)
     - 24
   * - setup uncertainty
     - 22
   * - 5% OCV on the data path
     - about 32
   * - logic per register-to-register stage, LVT
     - about 590
   * - RAM read after derate
     - 240
   * - ECC check after a RAM read, into an SLVT flop
     - about 370
   * - flit input, pin to port register (300 ps input delay)
     - about 390
   * - flit output, flop to pin (300 ps output delay, 30 ps port skew)
     - about 320

The port budgets put port registers within about 40 um of their pins. The
crossing's 370 ps budgets allow about 50 um at each end, which covers a macro
row. The register port's 5 ns budgets are loose.

Layout reports
--------------

Five short reports cover the layout targets that the sign-off command does not
judge. Each reads the LEFs and one DEF in its own OpenROAD session, writes
``REPORT_DIR/KEY.rpt`` and ends with one line, ``pass KEY ...`` or
``miss KEY ...``. The exit status is 0 on a pass, 1 on a miss and 2 when the
report cannot run (a missing file, an empty set of objects or a layout without
a clock tree). ``make layout-reports`` runs all four on ``REPORT_DEF``, and
``make layout-reports-selftest`` requires status 1 from each on its faulty
case in tests/cases/, and from the spare report on each of its faulty cases
with the miss that the case names.

.. list-table::
   :header-rows: 1

   * - key
     - figure
     - limit
   * - ``utilization``
     - the core against the freeze outline, with cells, taps and macros over
       the core area printed beside it
     - the outline that 62% of the frozen cell area and the macros give
   * - ``slvt_share``
     - SLVT instances over all standard cells
     - 35%
   * - ``passthru``
     - crossing pins and flops that keep the floorplan's rules
     - every rule met by every bit
   * - ``clock_skew``
     - largest offset of a port register from its clock's register mean
     - 30 ps for ``clk`` and ``reg_clk``
   * - ``spares``
     - spare groups at the grid points over rows, their mix, ties, clocks
       and share of the cell area, and the largest distance from a row site
       to a group
     - a group at every grid point over rows, the full mix, 2% of the cell
       area, and three grid pitches (60 um)

Utilization is the area of the standard cells, the taps and the macros over
the core area. Fill and decap cells are left out. The specification sets the
outline once, at RTL freeze, from 62% of the cell and macro area measured then,
and sets no utilization after it, so the report judges that the core is still
that outline (computed from ``cell_area`` of the flow settings as the floorplan
does) and prints the final figure beside 62% without judging it. Route-13 reads
62.8%. The 72% ``utilization_limit`` of the flow settings is the flow's own bound
on a placed design, checked by the floorplan check in CI: it was set with the
first placement flow as room above 62% for the tree, the hold buffers and the
repair, and it is not a figure of the specification.

The SLVT share counts instances whose master ends in ``_ASAP7_75t_SL`` over
every standard cell. Fill, decap, taps and macros are not in the denominator,
so the share is higher than one taken over all instances. The area share is
printed as well but is not judged.

The pass-through report takes each ``pt_in[i]`` and ``pt_out[i]`` pair. The
input must be on the south edge and the output on the north edge, on one layer,
inside the crossing column, and less than half a track pitch apart in x, so
that both ends lie on one routing track. The first-stage flop of a bit is the
flop that ``pt_in[i]`` reaches through buffers and inverters, and the second
stage is the flop that drives ``pt_out[i]``. Every flop under ``u_passthru``
must be one of these. Each must be fixed, have its centre inside the column,
and sit at its pins' x or east of it by at most its own width and a tap width,
which is as far as the floorplan script can push it. The first stage must fill
whole rows from the band's south side and the second from its north side, with
bits in rising order from west to east along every row. The report does not
judge the wiring between the stages or the timing of the crossing.

The clock report needs a layout with a built clock tree. A clock counts as
built when a buffer or inverter stands between its port and every clock pin,
and the report stops with status 2 otherwise. It reads the slow corner
Liberty, the functional constraints and either a SPEF (``REPORT_SPEF``) or
parasitics estimated from placement, and propagates the clocks. The arrival of
a sink is that of the rising edge from the port, midway between its early and
late values, so that the 5% derate drops out. Sinks are grouped into port
registers, other registers and macro clock pins. A port register has a path
through logic alone from a data port to its D input, or from its output to a
data port. The clock, reset, scan and test-mode ports do not count. Minimum, mean,
maximum and skew (maximum less minimum) are given for each group. A port
register must lie within 30 ps of the mean over its clock's registers, which
leaves out the macros and the clock gates. Only the slow corner is measured. A
register on a falling clock edge stops the report, because the design has
none.

Kit update
----------

The kit update bans three groups of standard cells and raises wire
capacitance, and the frozen routed design is carried through it by an ECO
(doc/eco.rst). The banned groups are derived from the kit's Liberty files:

* every AOI and OAI cell with three input groups, in every threshold. A cell
  counts when its output function is a flat AND-OR-INVERT or OR-AND-INVERT form
  of three disjoint groups that cover every input. The nested cells
  (A2O1A1Ixp33 and its kin) are not counted, because their functions alternate
  AND and OR over three levels and have no such flat form;
* the two smallest drive levels of the SLVT buffers and of the SLVT inverters,
  the drive level being the output pin's ``max_capacitance``, so that cells of
  one level are banned together;
* the smallest SLVT scan flop of each family (SDFHx1 and SDFLx1).

Wire capacitance rises by 10% on M1 to M3 and by 6% on M4 to M7, coupling
included, in the placement RC and in the extraction rules. Resistance, M8, M9
and the DRC and LVS decks are unchanged. The ECO replaces every banned
instance, repairs timing only where a path needs it, and keeps every macro,
port pin and pass-through flop where it stands. Its other changes are held to
5% of the frozen design's instances. The frozen design closes with about 20 ps
of setup slack at SS, so that resizing can absorb the added capacitance.

Spare cells and steppings
-------------------------

The block is taped out with spare cells in its base layers, so that a later
change of function can be made in metal alone. The current stepping, B0, is a
new layout of every layer. It replaces A0 and the metal-only change A1 made
from it (releases 1.4 and 1.5).

Spare groups stand on a square grid of 20 um pitch, centred on the core (14
columns and 9 lines). A grid point that lies on a row, with a row above it,
gets one group; points on a macro, its halo or the core margin get none. This
gives 82 groups. Each group holds LVT cells of types that the kit update
keeps:

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - INVx2, NAND2x1, NOR2x1, DFFHQNx1
     - 2 each
   * - AND2x2, OR2x2, XOR2x1, AO22x1, OA22x2, BUFx4f
     - 1 each
   * - TIEHIx1, TIELOx1
     - 1 each

The kit has no OA22x1 in any threshold, so OA22x2 stands in the mix. A group is
1.88 um2, and the 82 groups are 154.6 um2, 1.0% of the standard-cell area.
Every input is tied to the group's own tie cells (NOR, OR and OA inputs high,
every other input low) and every output is left open. The spare flops' data
pins are tied low and their clock pins are on the core clock, so the tree
builder hangs them on the nearest leaf and using one changes no clock-tree
cell. They are in no scan chain. The spares are placed by the flow's ``spares``
stage after the first global placement and legalized with the design. From
then on they are held (fixed in place and kept from every repair, the hold
trim and the kit update's replacement), and their names
(``spare_c<column>r<line>_<cell>_<index>``) let a query find them. Synthesis
never sees them.

In rows that no macro interrupts, every site lies within p/√2 of a grid
point, 14.1 um at the 20 um pitch p. The sites farthest from a group lie in the
10 um pin channels between each replay RAM and the data RAM beside it, north
and south. Between the halos these channels leave 7.8 um of rows, which fall
between grid columns 1 and 2, so no group stands in them. They run from the
core edge through the 46.8 um macro row, and the band's first grid line lies
7.1 um inside the band. A site at a channel's far end is therefore 2.70 p from
that line in y and at most 0.56 p from the nearest group's column in x, since
the command table's bank covers column 2 there, which makes 2.76 p (55.2 um).
The bar of the spare report is 3 p (60 um), which leaves 0.24 p for the
legalizer's shift of a group and for the report's 1 um sampling. A change of
pitch or floorplan moves the grid's first line in the band, and the bar must
then be derived again.

The ``ID`` register's low byte is the stepping: the base-layer step in its upper
four bits and the metal step in its lower four, 0x10 for B0. Each bit comes
from its own tie cell behind a wrapper (``stepping_tie``), kept through
synthesis and placement, and the spares stage puts a tie cell of the other
value beside each (``spare_id<bit>_TIEHIx1`` beside a low bit,
``spare_id<bit>_TIELOx1`` beside a high one). Global placement puts the eight
ties next to the register file's read multiplexer, which they feed. A metal
change flips a bit by moving one connection.

A metal-only stepping must leave B0's base as taped out, so the repository
commits a digest of it (eco/b0_base.digest: the cells, their places and the
geometry of every layer below V1 of the kit-updated layout, written by ``make
base-digest``). ``make base-digest-check`` compares a rebuild with it and fails
on any difference, and the ECO's sign-off configuration compares the two files
as a rebuilt view.

