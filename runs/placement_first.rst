First placements
================

The whole design was placed at full size on the designed floorplan, with scan
flops swapped in after the floorplan and 16 chains stitched by location after
global placement. Timing is setup at SS with placement parasitics, ideal clocks,
22 ps of uncertainty and 5% derates, from the flow's placed timing report.

The first placement (place-1) missed by 241 ps. Its worst paths all started at
one flop in the write buffer:

.. code-block:: text

   Startpoint: u_wdb.u_store.read_bank$_DFFE_PP_
   Endpoint: u_wdb.u_skid.out_data[416]$_DFF_P_
     ... load_slew11981/Y (BUFx5_ASAP7_75t_R)   296.3
     ... load_slew11984/Y (BUFx2_ASAP7_75t_R)   466.6
                             934.9   data arrival time
                            -241.2   slack (VIOLATED)

The bank select of the two RAM outputs was a single flop with 576 mux loads, and
the repair built a buffer tree of about 475 ps for it, far longer than the 240 ps
RAM read it should hide under. The same structure was in the read buffer. The
check-bit encoder also drove the register files' data pins directly. The select
was copied once per 64-bit chunk, each copy loaded at every edge from the head's
bank, and the check bits were registered with a bypass for a read of the row
just written.

A second placement of a later netlist (place-2) missed by 115 ps with 1,540
failing endpoints, 1,175 of them in the write drain, on the same select. A trial
global route of it overflowed 3,229 times, 2,884 of them on M6 at the mouths of
the macro channels. That route was not part of the flow and was not repeated.

The third placement (place-3) has the buffer fixes and adds setup repair on
placement parasitics to the placement repair stage, which had only design-rule
repair. It meets setup at SS with 25.1 ps to spare and no failing endpoint.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - utilization
   * - place-1
     - -241.2
     - not kept
     - not kept
     - 65%
   * - place-2
     - -115.1
     - -51.8
     - 1,540
     - 64.9%
   * - place-3
     - +25.1
     - 0.0
     - 0
     - 65%

The fourth placement (place-4) has the transmit bubble fixes and the strict
alternation of data-buffer banks. It misses by 11.6 ps on a single endpoint, the
write buffer's error bit at the end of the RAM read and SEC-DED check. Placement
repair left that one path, and it stands in signoff/pending until the clock-tree
stage repairs it. The early sign-off run on its DEF passed lock, placement
(taps), exceptions, constrained and sdc in both modes, and the floorplan check
passed on it and failed, as it must, on its faulty case.

.. code-block:: text

   u_wdb.u_store.g_bank[0].u_bank.u_high.u_macro/rd_out[163]   239.8
   ...
   u_wdb.u_skid.out_data[522]$_DFF_P_/D                        701.1
                             -11.6   slack (VIOLATED)
   worst slack max -11.6
   tns max -11.6

Worst setup path into each unit's registers in place-3, from
scripts/report_unit_paths.tcl:

.. list-table::
   :header-rows: 1

   * - unit
     - start
     - end
     - slack (ps)
   * - write buffer
     - write-buffer RAM
     - ``u_wdb.u_skid.out_data[522]``
     - 25.1
   * - transmit choice
     - ``u_unpack.host_credit_valid``
     - ``u_pack.u_choice.rsp_credits[9]``
     - 26.7
   * - unpacker
     - ``u_unpack.arrival_header[1]``
     - ``u_unpack.bank_pointer[0]``
     - 38.7
   * - command table
     - command-table register file
     - ``u_cmd_table.rd_info_error``
     - 42.9
   * - read buffer
     - read-buffer check register file
     - ``u_rdb.line_error``
     - 47.0
   * - replay
     - ``u_pack.u_replay.oldest[0]``
     - ``u_pack.u_replay.repeat_count[3]``
     - 50.3
   * - registers
     - ``u_regs.access_write``
     - ``u_regs.u_file.u_table_uncorrected.count[13]``
     - 76.5

Not yet checked: hold, the clock tree and its skew, global and detailed routing,
the scan-shift mode's timing and the SLVT share after repair. Utilization is 65%
against the planned 62%, because the outline still uses the plan's 13,000 um2 of
cells. The outline is set from the placed area at RTL freeze.
