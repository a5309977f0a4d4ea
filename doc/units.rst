Unit boundaries
===============

The top level ``knickpoint_tl`` instantiates one module for each unit and
connects them by the signals below. Edge numbers count from a transfer on an
input port in cycle 0, captured at edge 1. "Registered at edge n" means the
signal comes straight from a flop written at edge n, so it can be used in cycle
n. Every pulse is high for one cycle. Every unit resets its control state
synchronously from ``rst_n`` (the output of the core reset synchronizer).

Receive path
------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - timing and meaning
   * - ``hdr_valid[L]``, ``hdr_cmd[L]``, ``hdr_bank[L]``
     - ``tl_unpack`` to ``tl_cmd_table``
     - registered at edge 2. The C slots of a flit in flit order, lane 0 first,
       each with the bank (0 to 3) it is steered to. Valid bits are contiguous
       from lane 0 and the banks of one cycle are distinct. A flit with more
       headers than lanes or than available banks is sent in several cycles, in
       order.
   * - ``bank_free_ge1[4]``, ``bank_free_ge2[4]``
     - ``tl_cmd_table`` to ``tl_unpack``
     - registered. The bank has at least one, or at least two, free entries,
       counting the allocations made at the edge that wrote the flag but not the
       headers registered at that edge. ``tl_unpack`` may steer a header to
       bank ``b`` when ``bank_free_ge2[b]``, or when ``bank_free_ge1[b]`` and
       none of the headers it registered at the last edge went to ``b``.
   * - ``chunk_valid[7]``, ``chunk_data[7]``
     - ``tl_unpack`` to ``tl_wdb``
     - registered at edge 3, one edge after the last header part of the same
       flit. The D slots of an accepted flit in order, packed from index 0.
   * - ``wr_alloc_valid[L]``, ``wr_alloc_tag[L]``, ``wr_alloc_len[L]``
     - ``tl_cmd_table`` to ``tl_wdb``
     - registered at edge 3, in flit order: each write command allocated at
       that edge with its memory tag and length minus one. The chunks of one
       cycle may belong to writes allocated in the same cycle.
   * - ``wr_cmd_issued``
     - ``tl_cmd_table`` to ``tl_wdb``
     - pulse in the cycle after a write command transfers on ``mc_cmd``.
       Write commands and write lines are in the same order, so a count is
       enough to know whether a line's command has left.
   * - ``host_credit_valid``, ``host_rsp_credits``, ``host_line_credits``
     - ``tl_unpack`` to ``tl_pack``
     - registered at edge 2, for each flit taken in sequence whose template is
       enabled.
   * - ``tx_ack_valid``, ``tx_ack_nak``, ``tx_ack_seq``
     - ``tl_unpack`` to ``tl_pack``
     - the ``lrx_ack`` port registers, registered at edge 1.

Write drain
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - timing and meaning
   * - ``wr_done_valid``, ``wr_done_tag``, ``wr_done_error``
     - ``tl_wdb`` to ``tl_cmd_table``
     - pulse in the cycle after the last line of a write transfers on
       ``mc_wr``, with the memory tag, and whether any line of the write had an
       uncorrectable error.
   * - ``wr_credit_return``
     - ``tl_wdb`` to ``tl_pack``
     - pulse: one write-line credit is due to the host.
   * - ``wr_rsp_valid``, ``wr_rsp_host_tag``, ``wr_rsp_error``
     - ``tl_cmd_table`` to ``tl_pack``
     - pulse: a write's R enters the response queue. The table holds it back
       while ``rsp_room`` is low.
   * - ``rsp_room``
     - ``tl_pack`` to ``tl_cmd_table``
     - registered: the response queue can take two more write responses, with room kept for the read responses already due.
   * - ``cmd_credit_return``
     - ``tl_cmd_table`` to ``tl_pack``
     - pulse: one command credit is due to the host.

Read path
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - timing and meaning
   * - ``rd_lookup_valid``, ``rd_lookup_tag``
     - ``tl_rdb`` to ``tl_cmd_table``
     - in cycle 1 of a line on ``mc_rd``, from its port register. The table
       read address is taken at edge 2.
   * - ``rd_info_valid``, ``rd_info_host_tag``, ``rd_info_line``,
       ``rd_info_last``, ``rd_info_error``
     - ``tl_cmd_table`` to ``tl_rdb``
     - registered at edge 3: the checked table entry for the line, its index in
       the read, whether it is the read's last, and whether the entry had an
       uncorrectable error. Exactly one for each lookup, two cycles later.
   * - ``rdb_line_release``
     - ``tl_rdb`` to ``tl_cmd_table``
     - pulse: a read-buffer line has been read out and is free again. The table
       reserves lines for a read before the read leaves the queue.
   * - ``line_issue``
     - ``tl_rdb`` to ``tl_pack``
     - in cycle 2 of the line's read-out: a line enters the stream queue at the
       second edge from now.
   * - ``line_valid``, ``line_data``, ``line_host_tag``, ``line_index``,
       ``line_last``, ``line_error``
     - ``tl_rdb`` to ``tl_pack``
     - registered at edge 4 of the read-out: the corrected line and its
       metadata. ``line_error`` covers both an uncorrectable chunk and an
       uncorrectable table entry.
   * - ``stream_room``
     - ``tl_pack`` to ``tl_rdb``
     - registered: the stream queue can take every line issued so far plus one
       more, so ``tl_rdb`` may issue a line in any cycle in which it is high.

Registers
---------

``tl_regs`` drives the ``cfg_*`` values in the ``clk`` domain, already clamped to
their ranges. ``cfg_inject`` bits stay high until the owning unit pulses the
matching ``inject_taken`` bit, in the cycle in which it writes the corrupted
word. Each ``ev_*`` input gives the number of its events in the cycle, and its
counter adds them all in that cycle: one bit for most, two bits for the
command table's two checks (``ev_table_corrected``, ``ev_table_uncorrected``)
and three for the chunks that the write buffer drops (``ev_rx_dropped_chunks``).
Counter halves that have two sources add both.
