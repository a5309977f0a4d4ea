Knickpoint-TL interface specification
=====================================

Knickpoint-TL (``knickpoint_tl``) is the transaction layer of the host link of a
DDR5 memory buffer. It takes 512-bit flits from the data link layer, turns their
command headers into memory commands and their data slots into write lines, and
packs read data, responses and credit returns into flits for the host. This
document specifies what is seen at the ports and registers. It is complete
enough to write a testbench from. The internal structure is in the design plan.

All cycle counts are in ``clk`` cycles unless a ``reg_clk`` cycle is named. A
transfer on a valid/ready interface takes place in a cycle in which both valid
and ready are high at the rising edge of ``clk`` that ends the cycle. Cycle 0
of a transfer is the cycle of that edge, and edge 1 is the edge that ends
cycle 0.

Ports
-----

Every output is driven from a flop. Every input is registered before any logic,
except the ready inputs (``ltx_ready``, ``mc_cmd_ready``, ``mc_wr_ready``). Each
of those steers only its port's output register and two-entry skid, so it
reaches a few flops and never a wide pipeline enable.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.35 GHz in functional mode
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``lrx_valid``, ``lrx_ready``
     - in, out
     - 1
     - receive flit handshake
   * - ``lrx_flit``
     - in
     - 512
     - receive flit
   * - ``lrx_seq``
     - in
     - 8
     - sequence number of the receive flit
   * - ``lrx_ack_valid``, ``lrx_ack_nak``, ``lrx_ack_seq``
     - in
     - 1, 1, 8
     - host acknowledgement of transmitted flits
   * - ``ltx_valid``, ``ltx_ready``
     - out, in
     - 1
     - transmit flit handshake
   * - ``ltx_flit``
     - out
     - 512
     - transmit flit
   * - ``ltx_seq``
     - out
     - 8
     - sequence number of the transmit flit
   * - ``ltx_ack_valid``, ``ltx_ack_nak``, ``ltx_ack_seq``
     - out
     - 1, 1, 8
     - block acknowledgement of received flits
   * - ``mc_cmd_valid``, ``mc_cmd_ready``
     - out, in
     - 1
     - memory command handshake
   * - ``mc_cmd_data``
     - out
     - 64
     - memory command
   * - ``mc_wr_valid``, ``mc_wr_ready``
     - out, in
     - 1
     - write line handshake
   * - ``mc_wr_data``, ``mc_wr_tag``
     - out
     - 512, 9
     - write line and its memory tag
   * - ``mc_rd_valid``, ``mc_rd_ready``
     - in, out
     - 1
     - read line handshake
   * - ``mc_rd_data``, ``mc_rd_tag``
     - in
     - 512, 9
     - read line and its memory tag
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - register four-phase handshake
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 8, 32
     - register access
   * - ``reg_rdata``
     - out
     - 32
     - register read data
   * - ``pt_in``, ``pt_out``
     - in, out
     - 576
     - pass-through bus of the adjacent memory channel
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains, chain 15 on ``reg_clk``

A data output (``lrx`` aside, every output other than a valid or ready) holds
its last value while its valid is low. Once ``ltx_valid``, ``mc_cmd_valid`` or
``mc_wr_valid`` is high, it stays high with its data unchanged until the
transfer or a core reset. ``ltx_ack_seq`` and ``ltx_ack_nak`` hold while
``ltx_ack_valid`` is low. ``reg_rdata`` holds while ``reg_ack`` is low. The
parameter ``HEADER_LANES`` (2 to 4, 4 as built) sets the number of
command headers taken from one flit in one cycle.

Flit format
-----------

A flit is eight 64-bit slots. Slot ``k`` is bits ``[64k+63:64k]``. Slot 0 is
the flit header. A slot that the template leaves unused is sent as zero and
ignored on receipt. Reserved bits are sent as zero and ignored on receipt.

Receive flit header
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - template
     - receive template, see below
   * - 11:4
     - ``rsp_credits``
     - response-slot credits returned to the block
   * - 19:12
     - ``line_credits``
     - read-line credits returned to the block
   * - 63:20
     - reserved
     -

Receive templates
~~~~~~~~~~~~~~~~~

A receive template has ``c`` command-header slots (C) followed by ``d`` write
data slots (D), starting at slot 1. Slots after them are unused.

.. list-table::
   :header-rows: 1

   * - template
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C slots
     - 0
     - 0
     - 1
     - 2
     - 3
     - 4
     - 1
     - 2
     - 3
     - 4
     - 0
     - 1
     - 1
     - 2
     - 2
     - 4
   * - D slots
     - 0
     - 7
     - 6
     - 5
     - 4
     - 3
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 2
     - 1
     - 2
     - 2

Command header (C slot)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``write``
     - 1 for a write, 0 for a read
   * - 2:1
     - ``len``
     - length in 64-byte lines, minus one (1 to 4 lines)
   * - 11:3
     - ``host_tag``
     - tag chosen by the host, returned in the data headers and response
   * - 51:12
     - ``addr``
     - line address of the first line
   * - 63:52
     - reserved
     -

The host never has two commands outstanding with one host tag. A command is
outstanding from its C slot until the host receives its response.

Write data (D slot)
~~~~~~~~~~~~~~~~~~~

A D slot carries one 64-bit chunk of a write line. Chunks fill, in order, the
oldest write whose data is not complete: chunk ``j`` of a line is bits
``[64j+63:64j]`` of the line, eight chunks make a line, and the lines of a write
come in address order. A write's chunks may begin in the flit that carries its
header and may span any number of flits. A D slot with no write waiting for
data is a protocol error of the host. The block drops the chunk and counts it
in ``RX_ERRORS``.

Transmit flit header
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - template
     - transmit template, see below
   * - 11:4
     - ``cmd_credits``
     - command credits returned to the host
   * - 19:12
     - ``wr_credits``
     - write-line credits returned to the host
   * - 63:20
     - reserved
     -

Transmit templates
~~~~~~~~~~~~~~~~~~

A transmit template has ``r`` response slots (R) from slot 1, followed by ``s``
stream slots. The stream is the sequence of read lines, each a data header (H)
followed by its eight data chunks (D0 to D7). A template cuts the stream at any
word, so a line may run on into the next flit.

.. list-table::
   :header-rows: 1

   * - template
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - R slots
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 1
   * - stream slots
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
     - 0

Data header (H) and response (R)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slot
     - bits
     - field
     - meaning
   * - H
     - 8:0
     - ``host_tag``
     - the read's host tag
   * - H
     - 10:9
     - ``line``
     - line index within the read, 0 first
   * - H
     - 11
     - ``error``
     - the line's data has an uncorrectable error
   * - H
     - 63:12
     - reserved
     -
   * - R
     - 0
     - ``write``
     - 1 for a write, 0 for a read
   * - R
     - 9:1
     - ``host_tag``
     - the command's host tag
   * - R
     - 10
     - ``error``
     - some line of the command had an uncorrectable error
   * - R
     - 63:11
     - reserved
     -

Choice of transmit template
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle in which the block may start a new flit, it picks among the
enabled transmit templates (``TX_TEMPLATE_EN``) those whose slots it can fill
completely: ``r`` responses ready and at least ``r`` response credits, ``s``
stream words ready, and a read-line credit when a data header falls within the
``s`` words. Of those it takes the one with most slots in use, and among equal
ones the one with most R slots. Template 0 is chosen only to return credits.
A flit is started when some template with a non-empty slot fits, or when
command or write-line credits wait to be returned. Stream slots are never left
empty inside a template, so a flit ends early rather than carry a gap.

The first seven words of the stream are ready for the choice from cycle 3 after
their line's transfer on ``mc_rd``. A read's R is ready for the choice two
cycles after the flit carrying the read's last D is chosen. A write's R is
ready no earlier than cycle 8 after its last line's acceptance on ``mc_wr``.
Completed writes are taken into the response queue one per cycle, after the
read lines of the same command-table bank.

The block queues at most 16 responses. While 13 or more responses are in the
response queue, it chooses no template whose stream slots carry the last chunk
of a read's last line, or the last chunk of a line before cycle 5 after its
transfer on ``mc_rd``, and write completions wait, so read data and write
responses stop until the host returns response credits. A host that withholds
response credits therefore stops the transmit stream, and never deadlocks it.

Each data header uses one read-line credit and each R slot one response credit.
The block starts with no credits of either kind and adds what each accepted
receive header returns. It holds at most 1023 credits of each kind, and credits
returned beyond that are lost. Credits returned by a flit transferred on ``lrx``
in cycle 0 count for flits started from cycle 3 on, and a flit started in cycle
3 is valid on ``ltx`` in cycle 5 unless earlier flits still wait for
``ltx_ready``.

Ordering
~~~~~~~~

- Lines of one read leave in the order in which the memory controller returned
  them. The memory controller returns them in address order.
- Lines of different reads leave in the order in which they arrived on
  ``mc_rd``.
- A read's R follows the last D of its last line, in a later flit.
- A write's R follows the memory controller's acceptance of its last line on
  ``mc_wr``.
- The order of R slots of different commands is free. Responses are matched to
  commands by host tag, and a write's R may pass the R of a write that completed
  a cycle earlier in another table bank.

Sequence numbers and acknowledgement
------------------------------------

Receive direction
~~~~~~~~~~~~~~~~~

The block expects sequence number 0 first after ``rst_n`` and counts modulo 256.
For each flit accepted on ``lrx`` the block compares ``lrx_seq`` with the
expected number ``E``:

- ``lrx_seq == E``: the flit is taken, ``E`` advances, and the block sends an
  acknowledgement with ``ltx_ack_nak`` low and ``ltx_ack_seq = lrx_seq``.
- ``lrx_seq - E`` (mod 256) from 1 to 127: a gap. The flit is dropped. If no
  nak is pending, the block sends a nak with ``ltx_ack_seq = E`` and marks a nak
  pending. Further flits of the gap are dropped and acknowledged as ``E - 1``
  without another nak. The pending mark clears when flit ``E`` arrives.
- ``lrx_seq - E`` (mod 256) from 128 to 255: a duplicate. The flit is dropped
  and the block acknowledges ``E - 1`` again.

An acknowledgement is cumulative: it covers every flit up to ``ltx_ack_seq``.
``ltx_ack_valid`` is high for one cycle for each accepted flit, in cycle 2 of
its transfer. Credits and contents of dropped flits are ignored.

Transmit direction
~~~~~~~~~~~~~~~~~~

The first flit after ``rst_n`` has sequence number 0, and each new flit the
next, modulo 256. Every transmitted flit is kept for replay until it is
acknowledged. At most ``REPLAY_WINDOW`` flits (64 at most) are unacknowledged,
and no new flit is started while the window is full.

- An acknowledgement (``lrx_ack_valid`` with ``lrx_ack_nak`` low) of ``N``
  releases every flit up to ``N``. One of a number that is not in the window is
  ignored.
- A nak of ``N`` releases every flit before ``N`` and replays flits ``N`` to the
  newest again, unchanged and in order, with their own sequence numbers. Flits
  already in the output stage are sent first. No new flit is started until the
  replay ends. A replay sends every flit from its number to the newest, also
  those that an acknowledgement releases during it. A nak during a replay
  restarts the replay at its number. A nak of a number outside the window is
  ignored.
- When flits are unacknowledged and no acknowledgement or nak of a number in
  the window has arrived for ``REPLAY_TIMEOUT`` cycles, the block replays from
  the oldest unacknowledged flit, as for a nak of that number. The count of
  these cycles is zero while no flit is unacknowledged, and a flit counts as
  unacknowledged from the cycle in which it enters the output stage. An ignored
  acknowledgement or nak does not restart the count. The count restarts at
  each time-out, so while nothing is acknowledged a time-out comes every
  ``REPLAY_TIMEOUT`` cycles and restarts a replay under way. A value of 0 turns
  the time-out replay off (see `Time-out off`_).
- Each nak or time-out of the same number as the one before adds to a count,
  which any acknowledgement that releases a flit clears. When the count passes
  ``REPLAY_LIMIT`` the block sets ``STATUS.link_error``. Replay goes on.

The link layer delivers ``lrx_ack`` in the order the host sent them. A replay
starts reading the replay buffer only once every flit already chosen has been
written there.

The host follows the same receive rules for the block's flits, so a replayed
flit that was already taken is a duplicate. The host must also replay after a
time-out of its own, because the block sends only one nak for a gap.

Time-out off
~~~~~~~~~~~~

A ``REPLAY_TIMEOUT`` of 0 turns the time-out replay off, for link bring-up with
a host that holds acknowledgements back for longer than 65,536 cycles. Values 1
to 65535 keep their meaning. Naks, the window and ``REPLAY_LIMIT`` work as with
the time-out on.

Without the time-out the block replays only on a nak, and the host sends a nak
only when a later flit shows it a gap. A flit lost on ``ltx`` at the end of a
burst is therefore not recovered while the time-out is off. With flits 10 to 12
outstanding and flit 12 lost, for example, the host acknowledges up to 11 and
sends nothing more. Flit 12 is replayed only after a nak that a later flit
brings about, or once a nonzero value is written to ``REPLAY_TIMEOUT``. Until
then the responses, read data and credit returns that flit 12 carries are held
up. A host that waits for those credits can run short of them and stop sending
commands, and then no later flit comes.

An acknowledgement lost at the end of a burst is not recovered either. The host
has taken every flit, but the last ones stay unacknowledged and hold their
places in the window until a later flit is acknowledged or a nonzero value is
written.

The count of cycles without acknowledgement runs on while the time-out is off.
When a nonzero value is written with flits unacknowledged, the replay starts
when the count, which wraps at 65536, next reaches the value written.

Credits
-------

Command credits and write-line credits are granted by the block to the host in
the transmit header. The host sends a command only while it holds a command
credit, and uses one for each command. It sends a write command only while it
also holds a write-line credit for each of the write's lines, and uses them with
the command. At most ``WR_CREDITS`` lines of writes can therefore wait for their
data.

- Command credits: the block keeps ``O`` credits outstanding (returned and not
  yet used). It returns one more credit in a cycle when ``O`` plus the number of
  commands waiting in its command queue is below ``CMD_CREDITS`` and ``O`` is
  below the number of free command-table entries. At most one credit is added
  per cycle. After ``rst_n`` it therefore returns ``CMD_CREDITS`` credits.
- Write-line credits: the block keeps ``P`` write-line credits outstanding. It
  returns one more credit in a cycle when ``P`` plus the number of lines held in
  the write buffer (complete, in assembly or awaited) is below ``WR_CREDITS``. At
  most one credit is added per cycle. A line is held from its write's command
  until it is accepted on ``mc_wr``, so ``P`` plus the lines held is the number
  of credits returned and not yet drained.

Credits due are collected and sent in the next flit that the block starts.
``lrx_ready`` never depends on credits or on the memory side. It is low only
while the block is in reset, and for the extra cycles of a flit whose headers
cannot all be taken in one cycle (more headers than ``HEADER_LANES``, or more
headers than command-table banks with a free entry). Such a flit takes at most
as many cycles as it has headers. A flit that is dropped may take the same
extra cycles.

Memory controller side
----------------------

Command channel
~~~~~~~~~~~~~~~

``mc_cmd_data`` is laid out like a C slot, with the memory tag in place of the
host tag:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``write``
   * - 2:1
     - ``len``
   * - 11:3
     - ``mem_tag``, the command-table entry, 0 to 511
   * - 51:12
     - ``addr``
   * - 63:52
     - zero

Commands leave in the order of their C slots. A memory tag is in use from its
command until the memory controller has returned the read's last line, or has
accepted the write's last line, and is never given to two outstanding commands
in that time. A write keeps its entry until its R is taken into the response
queue, so while the host withholds response credits completed writes can hold
every entry. Which free entry a command takes is free, except that headers of
one flit go to different banks in a round robin over the banks with a free
entry.

Write channel
~~~~~~~~~~~~~

Write lines leave in the order of their commands, each line with its write's
memory tag. A line of a write is offered on ``mc_wr`` only after that write's
command has been transferred on ``mc_cmd``.

Read channel
~~~~~~~~~~~~

The memory controller returns the lines of a read on ``mc_rd`` with the read's
memory tag, in address order, starting no earlier than the cycle after the
read's command transfer. It must not return more lines than the command asked
for. ``mc_rd_ready`` is high whenever the block is out of reset, because a read
command leaves only when buffer space for all its lines is reserved.

Latency
-------

On an idle block (no older command queued, no older transmit content, credits
available, no replay) the latency is:

.. list-table::
   :header-rows: 1

   * - path
     - from
     - to
     - cycles
   * - receive
     - flit transfer on ``lrx``
     - transfer of its first, second, third and fourth command on ``mc_cmd``
     - 3, 4, 5, 6 (at most 6 at four lanes and at two)
   * - transmit
     - line transfer on ``mc_rd``
     - first cycle in which the flit carrying the line's data header is valid
       on ``ltx``
     - 5

The memory controller holds ``mc_cmd_ready`` high for these figures.

Data protection
---------------

Command-table entries are protected by SEC-DED (64,57) and data-buffer chunks by
SEC-DED (72,64). A single-bit error is corrected and counted. A single-bit
error in a command-table entry is counted at each read of the entry, once for
a write and once for each line of a read. A double-bit error is counted as
uncorrectable and handled as follows:

- read-buffer chunk: the line leaves with ``H.error`` set, and the read's R has
  ``error`` set.
- write-buffer chunk: the line is written to memory as read from the buffer, and
  the write's R has ``error`` set.
- command-table entry: the host tag read from the entry cannot be trusted. The
  block still sends a read's lines with ``H.error`` set, or a write's R with
  ``error`` set, and sets ``STATUS.link_error``. A read's R may then be missing.
  The host must reset the link.

The replay buffer holds transmitted flits without check bits.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester sets
``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds
all of them until ``reg_ack`` rises. The block performs the access in the
``clk`` domain and raises ``reg_ack`` with ``reg_rdata`` valid (the read value,
or zero for a write). The requester then lowers ``reg_req``, and the block
lowers ``reg_ack``. ``reg_rdata`` holds from ``reg_ack`` rising until
``reg_req`` falls. An access takes about eight ``reg_clk`` cycles.

A request that has been acknowledged is never performed again, even if
``rst_n`` is asserted while ``reg_req`` is still high.

Registers
~~~~~~~~~

``reg_addr`` is a word address. Unlisted addresses read as zero and ignore
writes. A counter adds every event of a cycle in that cycle and saturates, and
a write of any value to a counter clears it.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - 0x4B50_0110
     - block identifier and stepping
   * - 0x01
     - ``RX_TEMPLATE_EN``
     - 15:0
     - RW
     - 0xFFFF
     - receive templates accepted; a flit in sequence with a disabled template
       is acknowledged, dropped and counted in ``RX_ERRORS``
   * - 0x02
     - ``TX_TEMPLATE_EN``
     - 15:0
     - RW
     - 0xFFFF
     - transmit templates the block may choose; bits 0, 1 and 15 read as one
   * - 0x03
     - ``CMD_CREDITS``
     - 5:0
     - RW
     - 32
     - command credits kept outstanding; values above 32 act as 32
   * - 0x04
     - ``WR_CREDITS``
     - 7:0
     - RW
     - 128
     - write-line credits kept outstanding; values above 128 act as 128
   * - 0x05
     - ``REPLAY_WINDOW``
     - 6:0
     - RW
     - 64
     - most unacknowledged flits; 0 and values above 64 act as 64
   * - 0x06
     - ``REPLAY_LIMIT``
     - 3:0
     - RW
     - 4
     - repeated naks or time-outs of one number allowed before a link error
   * - 0x07
     - ``REPLAY_TIMEOUT``
     - 15:0
     - RW
     - 512
     - cycles without acknowledgement before a replay; 0 turns the time-out
       replay off
   * - 0x08
     - ``ECC_INJECT``
     - 5:0
     - RW
     - 0
     - one-shot injection on the next write of each memory; bit 0 table
       single, 1 table double, 2 write buffer single, 3 write buffer double, 4
       read buffer single, 5 read buffer double; each bit clears once applied
   * - 0x09
     - ``STATUS``
     - 0
     - RW1C
     - 0
     - ``link_error``
   * - 0x0A
     - ``TABLE_ECC``
     - 31:0
     - counter
     - 0
     - bits 15:0 corrected, 31:16 uncorrectable, command table
   * - 0x0B
     - ``WDB_ECC``
     - 31:0
     - counter
     - 0
     - as ``TABLE_ECC``, write buffer
   * - 0x0C
     - ``RDB_ECC``
     - 31:0
     - counter
     - 0
     - as ``TABLE_ECC``, read buffer
   * - 0x0D
     - ``RX_ERRORS``
     - 31:0
     - counter
     - 0
     - bits 15:0 naks sent, 31:16 dropped flits of disabled templates and dropped
       chunks
   * - 0x0E
     - ``TX_REPLAYS``
     - 31:0
     - counter
     - 0
     - bits 15:0 replays started by nak, 31:16 replays started by time-out

The ``ID`` register holds three fields.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:16
     - ``block``
     - 0x4B50
   * - 15:8
     - ``version``
     - 0x01
   * - 7:0
     - ``stepping``
     - 0x10, stepping B0 (0x00 and 0x01 were A0 and A1)

When a register write and an internal update meet in one cycle, a write to
``ECC_INJECT`` wins over the clearing of an applied bit, a link error wins over
a write-one-to-clear of ``STATUS.link_error``, and a counter write clears the
counter before that cycle's events are added.

A single-bit injection flips bit 0 of the word written, and a double-bit
injection bits 0 and 1, where bit 0 is the lowest data bit of the memory word
(the first chunk of a line, or bit 0 of a table entry). When several headers
are written in one cycle, a table injection goes to the one in the
lowest-numbered bank (memory tag bits 8:7). A register write takes effect in
the cycle in which it is performed. A write to ``CMD_CREDITS``,
``WR_CREDITS`` or ``REPLAY_WINDOW`` does not recall credits or flits already
granted or sent.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock. Minimum lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 8 ``clk`` cycles and 4 ``reg_clk`` cycles
     - the ``clk`` reset synchronizer and pipeline, and the ``reg_clk`` side's
       view of the core reset
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 8 ``clk`` cycles
     - the ``reg_clk`` reset synchronizer and the request synchronizer in the
       ``clk`` domain

A core reset (``rst_n`` alone):

- The reset has taken effect by the first rising ``clk`` edge that comes at
  least one ``clk`` period after ``rst_n`` falls. That is the next edge when
  ``rst_n`` falls at a rising edge, and the second edge otherwise. From that edge
  until the third edge after ``rst_n`` rises, ``lrx_ready``, ``ltx_valid``,
  ``ltx_ack_valid``, ``mc_cmd_valid``, ``mc_wr_valid`` and ``mc_rd_ready`` are
  low. Outputs before that edge are not defined.
- ``reg_ack`` falls within 3 ``reg_clk`` cycles of ``rst_n`` falling and stays
  low until ``rst_n`` has been high for 3 ``reg_clk`` cycles. No register
  access is performed during that time. A request held across the reset that was
  not acknowledged before it is performed after it.
- Registers return to their reset values. Sequence numbers, credits, command
  table, data buffers and replay buffer are emptied.
- The link layer and the memory controller are in the core reset domain. They
  drop their outstanding transfers at ``rst_n``, and no read data is returned
  after the reset for a command issued before it.
- ``pt_out`` keeps its two-cycle delay through the reset: ``pt_out`` in cycle
  ``n`` equals ``pt_in`` in cycle ``n - 2``.

A register port reset (``reg_rst_n`` alone) leaves the core running. ``reg_ack``
is low from the first ``reg_clk`` edge after ``reg_rst_n`` falls until
``reg_rst_n`` has been high for 3 ``reg_clk`` cycles. The registers keep their
values. A handshake in flight is abandoned: a write is either performed whole
or not at all. The requester starts again with ``reg_req`` low.

After either reset ends, the first transfer offered on each port is accepted in
the first cycle in which its ready is high.

Scan
----

In scan shift, ``test_mode`` and ``scan_en`` are high and both clocks run at
100 MHz. Chains 0 to 14 are clocked by ``clk``, and chain 15 by ``reg_clk``. The
scan flops have an inverting output, so the value at ``scan_out[i]`` after a
shift of ``n`` bits through a chain with ``k`` inversions is the shifted-in value
inverted ``k`` times. The chain lengths and inversions are listed with the
netlist. In functional operation ``scan_en`` and ``test_mode`` are low and
``scan_out`` is undefined.

With ``test_mode`` high and ``scan_en`` low (capture), the block works as in
functional operation, except that each reset bypasses its synchronizer, so the
block enters reset at the first edge of the domain's clock at which the reset
is low, and leaves it at the first edge after the reset rises. The ready and
valid outputs are low from that first edge until the block leaves reset. The
last phase of the testbench run ``reset_both`` checks this with register
accesses and traffic before and after a reset of each domain.
