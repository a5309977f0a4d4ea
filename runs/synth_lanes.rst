Synthesis at two, three and four header lanes
=============================================

The first complete RTL was synthesized at ``HEADER_LANES`` 4, 3 and 2 to choose
the lane count. Edits were still landing, so the commands of the make targets
below were run in a copy of the working tree, and all three netlists were built
from the same RTL, with the functional constraints at the slow corner (SS, LVT
and SLVT).

.. code-block:: text

   make synth synth-lanes

Results
-------

.. list-table::
   :header-rows: 1

   * - header lanes
     - cells
     - logic without buffers
     - flops
     - SLVT share
     - area (um2)
     - standard-cell area (um2)
     - estimated setup slack (ps)
   * - 4
     - 78,421
     - 57,279
     - 20,598
     - 11.3%
     - 29,378.5
     - 12,186.3
     - 8
   * - 3
     - 77,231
     - 56,121
     - 20,583
     - 9.9%
     - 29,242.7
     - 12,050.5
     - 6
   * - 2
     - 76,595
     - 55,620
     - 20,454
     - 9.4%
     - 29,135.8
     - 11,943.6
     - 4

Logic without buffers counts every cell but buffers, flops, macros and clock
gates. The area includes the 18 macros (17,192.2 um2). The slack is the
synthesis estimate of the layout, which counts the buffers of wide nets as
built. Each netlist has 18 macros and 314 or 315 clock gates.

The statistics of the four-lane netlist:

.. code-block:: text

   header_lanes 4
   cells 78421
   buffers 212
   inverters 15370
   flops 20598
   macros 18
   clock_gates 314
   logic_without_buffers 57279
   slvt_share_pct 11.3
   area_um2 29378.5

Cause
-----

The lane count changes only the header path: the lane extraction and bank
choice in ``tl_unpack`` and the allocation and check-bit encoders in
``tl_cmd_table``. A build that kept the unit modules gave these counts:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 4 lanes
     - cells at 2 lanes
     - flops at 4 lanes
   * - ``tl_cmd_table``
     - 22,555
     - 21,355
     - 4,511
   * - ``tl_pack``
     - 20,532
     - 20,131
     - 5,634
   * - ``tl_wdb``
     - 15,636
     - 15,572
     - 4,305
   * - ``tl_rdb``
     - 10,218
     - 10,322
     - 2,923
   * - ``tl_unpack``
     - 6,156
     - 5,793
     - 1,680
   * - ``tl_passthru``
     - 2,304
     - 2,304
     - 1,152
   * - ``tl_regs``
     - 1,652
     - 1,680
     - 391

The rest of the block is set by the 512-bit paths (skids, stream queue, port
registers, data-buffer metadata and the pass-through), which do not scale with
the lanes. Two lanes therefore save 1,826 cells (2.3%), against the 52,000
cells that the requirements estimate for two lanes. About 15,000 of the cells
are inverters. The ASAP7 flops that have a scan twin (``DFFHQN``, and ``SDFH``
after the swap) have only a QN output, and registers keep the polarity of the
RTL for the equivalence and register checks, so most flops need an inverter.

Choice
------

``HEADER_LANES`` stays at 4, as planned. Four lanes take a four-header flit in
one cycle, and 78,421 cells lie well within the sign-off size limit.
Two lanes would save under 3% of the cells and 2% of the standard-cell area.

Worst setup paths
-----------------

The four-lane netlist was timed in OpenROAD at the slow corner with the
functional constraints and ideal clocks (``make synth-paths``), first as
written and then after ``repair_design`` without placement or wires. Both gave
a worst setup slack of 37.7 ps and no negative slack. The paths with least
margin, after repair:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - 37.7
     - ``u_cmd_table.u_queue.read_row``
     - ``u_cmd_table.u_queue.count``
   * - 51.8
     - ``mc_wr_ready`` (input, 330 ps)
     - ``u_wdb.u_skid.skid_count``
   * - 55.4
     - write-buffer RAM read
     - ``u_wdb.u_skid.out_data`` (check and correction)
   * - 59.9
     - read-buffer RAM read
     - ``u_rdb.line_data`` (check and correction)
   * - 67.0
     - ``u_pack.u_stream.head_line``
     - ``u_pack.u_port.ltx_flit``

These margins carry no wires. The command queue count is computed after a
78-load decode of the read row, and the ``mc_wr_ready`` path runs 320 ps
through the skid count after its 330 ps input delay. Both lose wire delay in
the layout and are the first candidates for RTL changes. The two RAM paths are
the read, SEC-DED check and correction that the design plan allows for in its
timing budget.

Not checked
-----------

- The RTL changed during and after these runs, so the counts stand for one copy
  of it and must be made again at RTL freeze (``make synth synth-lanes``).
- Lint of the whole RTL reported warnings only (unused package parameters and
  ``scan_in``), no errors.
- The equivalence of the netlist with the RTL was not run.
- The early sign-off run (``signoff run --early``) on the four-lane netlist
  passed lock, sdc, constrained and exceptions. No layout was made, so
  placement, scan, clock tree and wire delay are not reflected in any figure
  above.
