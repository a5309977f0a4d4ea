Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Findings DR-1 to DR-9 come
from the first review and SR-1 to SR-5 from a second one. DR-10 to DR-14 come
from the review of the plan for spare cells and stepping A1, before release
1.4's layout and A1's RTL. DR-15 is the case that showed SR-5's fix to be
wrong, and BR-1 to BR-4 come from the review of the plan's first correction of
it (a write that meets a read steered to the other bank), before stepping B0's
layout. CG-1 to CG-5 come
from the review of the clock gating plan of release 1.1 (doc/clock_gating.rst),
before its RTL was written; for CG-1 to CG-3 each fault was also built into a
copy of the release 1.1 RTL and run against the testbench (run cg-faults). Each fault below was
shown with a failing case, and each has the test or run that covers it. Run
names are the testbench runs (``+test=NAME``) and the flow's records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - Four-header flits back to back overran a 16-deep command queue, because
       the queue was pushed four cycles after ``lrx_ready`` was sampled; the
       same with one-header flits and ``mc_cmd_ready`` low.
     - high
     - A command credit stands for a queue slot and a free table entry and is
       returned only when a command leaves the queue. The queue is 32 deep.
     - ``credits``: four-header flits back to back with ``mc_cmd_ready`` low
       for long stretches, no command lost or duplicated, host never over its
       credits.
   * - DR-2
     - Scarce read-line credits with four-line reads deadlocked: the queue head
       waited for read-buffer lines, ``lrx_ready`` fell, and the credits that
       would free the lines could only arrive in a receive flit.
     - high
     - ``lrx_ready`` never waits on the memory side or on host credits.
     - ``credits``: scarce host credits of each kind, long reads, progress
       watchdog. Murphi replay model (credit loop).
   * - DR-3
     - One-header flits all took bank 0, so the 129th outstanding command found
       no row while the host still held credits.
     - high
     - Headers go to banks with a free entry in a round robin, and a flit takes
       extra cycles when fewer banks are free than it has headers.
     - ``banks``: one-header commands held outstanding by a slow memory
       controller, more than 256 at once, so in more than two banks, with every
       bank in use. Two-lane runs of the same test (``make bench-lanes2``).
       The review asked for more than 384 outstanding and all 512 entries used.
       A write keeps its entry until its R is taken into the response queue, so
       all entries can be in use while the host withholds response credits. No
       run covers that case: ``banks`` reaches 288 entries in use at most
       (signoff-11), and ``credits``, which withholds response credits for 700
       cycles, does not count the entries in use.
   * - DR-4
     - A four-header flit on an idle block issued its commands in cycles 5 to 8,
       over the bound of 6.
     - high
     - The first header enters the ``mc_cmd`` output register at edge 3 with
       its bank's prefetched row.
     - ``latency``: every command of one- to four-header flits, at four lanes
       and at two; ``cmd_latency_cycles`` is the largest.
   * - DR-5
     - A core reset zeroed the pass-through flops, so the neighbour's bus
       carried zero words, which are valid SEC-DED words.
     - high
     - The pass-through flops have no reset.
     - ``reset_core``: ``pt_out`` equals ``pt_in`` of two cycles before in
       every cycle through the reset.
   * - DR-6
     - After a core reset alone, a reused memory tag received the late data of
       a read issued before the reset.
     - medium
     - The link layer and memory controller are in the core reset domain and
       drop outstanding transfers with ``rst_n``, as the interface
       specification states.
     - ``reset_core`` with memory and link models that drop transfers at
       ``rst_n`` and a scoreboard that flags stale data; ``reset_reg``.
   * - DR-7
     - The template choice could not tell where the next data header fell in
       the stream and did not see the output skid, so with ``ltx_ready`` low a
       flit was chosen with nowhere to go.
     - medium
     - The choice also reads the next data-header offset and whether the skid
       can take two more flits.
     - Murphi transmit pipeline model. ``replay``: four-line reads with
       ``ltx_ready`` low for one to four cycles at every phase.
   * - DR-8
     - The stage budget assumed 60 ps of flop overhead where ASAP7's scan flop
       at SS needs 97 ps in LVT, and the choice loop with an adder was 560 ps
       deep.
     - medium
     - 590 ps of logic per stage, no adder in the choice loop, next flags
       computed ahead for every template.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty;
       the choice loop's worst path is quoted in runs/.
   * - DR-9
     - 576 crossing pins in a 36 um column need 1.3 M5 tracks a pin.
     - medium
     - The column is about 60 um wide with pins on M5 and M7.
     - The floorplan check script (pin sides, layers and matching x of
       ``pt_in`` and ``pt_out``).
   * - SR-1
     - With a nak for every out-of-sequence flit, one loss gave 40 naks and
       passed the replay limit; with one nak per gap, a lost replayed flit
       stopped the link; and a lost last flit before an idle period was never
       recovered.
     - high
     - One nak per gap, dropping until the expected flit arrives, duplicates
       acknowledged again, and a replay time-out on both sides.
     - ``replay``: losses of first, replayed and last flits, time-out replay.
       Murphi replay model.
   * - SR-2
     - With ``mc_cmd_ready`` low, a write's data could reach the memory
       controller before its command, and its tag could be freed and reused.
     - high
     - A write line is offered on ``mc_wr`` only after its command has
       transferred on ``mc_cmd``.
     - ``order``: ``mc_cmd_ready`` held low while ``mc_wr_ready`` is high.
   * - SR-3
     - Uncorrectable memory errors were counted but the data left as good.
     - medium
     - ``H.error`` and ``R.error`` report uncorrectable data. An uncorrectable
       table entry also sets ``STATUS.link_error``, because its host tag cannot
       be trusted.
     - ``ecc``: double-bit injection in each memory.
   * - SR-4
     - A core reset after ``reg_ack`` with ``reg_req`` still high made the core
       perform the acknowledged request again with changed address and data.
     - medium
     - An acknowledged flag in the ``reg_clk`` domain, cleared only by the
       register-port reset, holds the request low until ``reg_req`` falls.
     - ``reset_core``: a request held across a core reset after its
       acknowledgement.
   * - SR-5
     - After a stall filled both data buffers, steering opposite the last bank
       read drained one bank in a long run and halved the transmit rate.
     - medium
     - Lines alternate banks in arrival order, and a read that meets a write
       in its bank waits one cycle.
     - ``workload``: a phase that starts from full read and write buffers.
   * - CG-1
     - The injection register's gate opened only on a register write, so an
       armed injection bit was never cleared once taken: every later table
       write was corrupted and ``ECC_INJECT`` read back 1.
     - high
     - The gate also opens while any injection bit is armed, which covers
       every clearing, since a taken bit is always an armed one.
     - ``ecc``: the fault gave 22 errors (run cg-faults).
   * - CG-2
     - The status register's gate opened only on a write to ``STATUS``, so
       ``link_error`` was never set by its event.
     - high
     - The gate also opens on the link error event.
     - ``replay`` and ``regs``: the fault gave 4 and 2 errors (run cg-faults).
   * - CG-3
     - The register file's gates left out reset, so the registers kept X or
       their last written values through a core reset; and the receive error
       counter was enabled by one of its two drop events only.
     - high
     - Every register file gate opens in reset, and each counter's gate opens
       on every one of its events and on its clearing write.
     - ``regs`` and ``reset_core``: the fault without reset gave 4,860 and 42
       errors (run cg-faults). The second drop event was not built as a
       fault.
   * - CG-4
     - The plan said scan capture clocks every register as before, but in
       capture ``scan_en`` is low and the gates follow their enables.
     - low
     - The plan now holds the gates open in shift only, and relies on complete
       enables for capture.
     - Text only. The scan shift simulation of the release 1.1 netlist shifts
       through every chain.
   * - CG-5
     - The plan's power figures named no recorded run.
     - low
     - They come from run power-1.0 (runs/power.rst).
     - Text only.
   * - DR-10
     - With the stepping as an RTL parameter, release 1.5 edits the replay
       unit's RTL that A0 was synthesized from. The rule for ECOs keeps a
       frozen design's RTL and scripts as they were, and any shift in A0's
       netlist moves its placement, so A0 no longer rebuilds.
     - high
     - A0's RTL, testbench and scripts stay as released in 1.4. A1's RTL and
       testbench changes are a patch (eco/a1.patch) that make applies to a
       copy, and A1's reference netlist and testbench come from the copy.
     - A1's sign-off configuration names the patched copy (eco/a1_design.json).
       At release 1.5 ``make a0-digest-check`` in every build, and from
       stepping B0 on ``make base-digest-check`` against B0's digest.
   * - DR-11
     - A1's frozen table compares A1 with the eco-20 of the same build. A
       rebuild of eco-20 that moved one buffer would pass ``base_layers``, and
       A1 would no longer match A0's masks.
     - high
     - Release 1.4 commits a digest of A0's cells, places and base-layer
       geometry (eco/a0_base.digest), and a build that differs fails.
       ``make signoff`` signs off all three configurations from release 1.5
       on.
     - ``make base-digest-selftest`` (``make a0-digest-selftest`` at release
       1.5): a cell moved one site and a swapped master are refused. The ECO
       configuration's ``rebuilt`` check.
   * - DR-12
     - With ``REPLAY_TIMEOUT`` 0 at A1, flits 10 to 12 outstanding and flit
       12 lost, the host acknowledges up to 11 and, with no later flit, sends
       no nak. A0 replays flit 12 after 65,536 cycles, A1 never does, and with
       the host short of credits the link hangs.
     - high
     - The interface specification states the setting's outcome (recovery
       only by a nak that a later flit brings about, or once a nonzero value
       is written). The replay model gained the setting before A1's RTL.
     - ``make model``: the time-out-off run must end in this deadlock, and
       the run with a nonzero write passes. The A1 testbench's ``replay``
       run: a read's last flit lost, no replay in 66,000 cycles, and the flit
       replayed after a nonzero write.
   * - DR-13
     - The spare mix named OA22x1, which ASAP7 lacks in every threshold, so
       the insertion stops or leaves each group one cell short, and a report
       that checks only missing groups passes. The area was given as 1.3%,
       but 80 groups of 1.88 um2 are 150 um2, 1.0%.
     - medium
     - OA22x2 in the mix, 154.6 um2 (1.02%). The spare report checks each
       group's full mix.
     - The spare report's faulty case of a group short of one NAND2x1
       (``make layout-reports-selftest``).
   * - DR-14
     - About 80 groups on a 25 um grid need 50,000 um2 of rows, but the rows
       outside the macros are at most 35,350 um2, about 57 points, so the
       expected count and the distance bar were undefined.
     - medium
     - A 20 um grid over the rows outside macros and halos (82 groups). A
       missing group is a grid point over rows without one, and the plan
       derives the distance bar (three pitches) from the pitch.
     - The spare report's faulty cases of a removed group and of four
       removed groups past the distance bar.
   * - DR-15
     - Four-line reads in one-header flits, read data on ``mc_rd`` in even
       cycles only, and ``ltx_ready`` low for 1,500 cycles. With lines
       alternating banks in arrival order and a read waiting for a write into
       its bank, each write met the bank of the next line to be read, so after
       ``ltx_ready`` rose the read buffer gave out 0.53 lines per cycle and
       flits carried 4.9 of 7 slots while at least 118 lines waited. The write
       buffer's drain locked the same way at 0.54 lines per cycle with a line
       written every other cycle.
     - high
     - A write that meets a read of its bank waits one cycle in a hold
       register and goes in at the next edge, when the read is of the other
       bank, so reads never wait for writes (BR-1). This replaces the fix of
       SR-5.
     - ``banks``: slots per flit and lines per cycle in the 300 cycles after
       the stall (bar 6.9 and 0.74), also with acknowledgements up to 30
       cycles late and interleaved reads, and the write buffer's drain (bar
       0.85 lines per cycle), at four and two lanes.
   * - BR-1
     - The first correction steered a write that met a read to the other bank
       while that bank held at most two lines more. Writes every other cycle
       then leave runs of seven lines in one bank, and when writes come in
       every cycle while such a run is read, the bound sends two writes in
       three to the bank being read: seven lines in 13 cycles, 0.53 lines per
       cycle with up to 124 lines waiting. A wider bound gave longer runs and
       no better rate (0.47 at 8 and 16).
     - high
     - No steering. Lines alternate banks, and a write that meets a read of
       its bank is held for one cycle in a register of 578 flops.
     - ``banks``: read data in every cycle after lines that came on even
       cycles only (6.87 slots per flit with the steering rule, 7.00 with the
       hold register).
   * - BR-2
     - The plan loaded the head bank from the bank chosen for a write whenever
       the buffer held one line or none. With one line stored, no read and a
       write steered to the emptier bank, the new line became the head and
       left before the older one.
     - medium
     - Wording of the first correction (its RTL loaded the head from a write
       only into an empty buffer or as the only line left). With alternation
       the head bank is bit 0 of the read pointer.
     - Every run's scoreboard checks line order; ``banks``.
   * - BR-3
     - Near a full buffer with the memory controller answering in the cycle
       after a command, a freed line lets one write in, which met a full
       other bank and took the bank being read: 0.69 lines per cycle.
     - medium
     - The hold register: a write never makes a read wait, however full the
       buffer.
     - ``banks``: the phases from a read buffer filled by a stall, with read
       data 2 to 6 cycles after the command. No run answers in the cycle
       after the command while the buffer is full.
   * - BR-4
     - The first correction gave the bank difference that triggers a wait as
       three lines; after the write it is four.
     - low
     - Text only, and the rule it described is gone.
     - None needed.
