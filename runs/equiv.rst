Equivalence of the netlists with the RTL
========================================

The whole of Knickpoint-TL at four header lanes, RTL commit fbf776b, was
synthesized with the flow's synthesis script and proved equal to the RTL. The
netlist has 77,030 cells, 20,580 flops, 318 clock gates and the 18 macros. The
reference is the RTL read flat, with the macros and the clock gate cell as
boxes, so the macros are compared at their pins. The proof lists both clocks
(``clk`` and ``reg_clk``) and uses the stages of the synthesis run as hints.
``make equiv`` runs it, and ``make equiv EQUIV_NETLIST=...`` proves a later
netlist of the flow against the same RTL. The tools and their settings are
described in tools/.

Results
-------

Times are the checker's wall time on 4 threads. The scan netlist below was made
from the synthesized netlist by a scratch script that swapped every
``DFFHQN`` for its ``SDFH`` twin and stitched 15 chains on ``clk`` (20,509
flops) and one on ``reg_clk`` (63 flops), as the layout flow does. It stands in
for the flow's own scan netlist, which had not yet been rebuilt from this RTL.

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - time (s)
     - peak memory (GB)
     - outputs
     - macro pins
     - compare points
     - points open
   * - synthesized
     - equivalent
     - 17.8
     - 2.3
     - 1,745
     - 3,810
     - 47,681
     - 0
   * - synthesized, scan swapped and stitched
     - equivalent
     - 19.7
     - 2.3
     - 1,729
     - 3,810
     - 88,809
     - 0
   * - synthesized, one output driver inverted
     - not equivalent
     - 105.9
     - 2.4
     - 1,745
     - 3,810
     - 47,681
     - 0

The checker counts 21,089 register bits in the reference and 20,898 in the
netlist. The bits that differ are those that synthesis removed because nothing
reads them (284 bits in its register record). The proof of the scan netlist
holds ``scan_en`` and ``test_mode`` at 0 and takes ``scan_out`` off both
designs, so it has 16 outputs fewer. The last row is the self-test
(``make equiv-selftest``), in which instance ``_079743_`` (``INVx1``, driving
``mc_wr_data[6]``) was made a ``BUFx2``:

.. code-block:: text

   why         the designs differ at mc_wr_data[6] in frame 6
   equiv: the changed netlist differs at mc_wr_data[6], as it should

The reference reports three unknown values (two reads past the end of an array
and ``u_cmd_table.lines_next``). The proof treats them as free, so the netlist
had to agree for every value they can take, and nothing was waived for them.

A first attempt gave no answer
------------------------------

The first whole-design proof ran on a netlist of the working tree before the
buffer units were committed (86,421 cells). It ended with exit 2 after 907 s:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be reg_rst_n=0, rst_n=0
   diagnosis: points that differ, with registers paired by name or behaviour (2331):
   _42986_[0]:data, _42987_[0]:data ...

The open points were in the write buffer's owed count (``u_wdb.owed`` and
``u_wdb.owed_plenty``) and a command-table bank, and the stage-by-stage hints
ran out of their share of the budget. The same job with the two resets named
and held for 4 cycles ended the same way after 1,078 s. Each unit of that RTL
proved alone in under 5 s (``tl_regs`` with both clocks, ``tl_unpack``,
``tl_cmd_table``, ``tl_wdb``, ``tl_rdb`` and ``tl_pack``). The netlist of commit
fbf776b then proved in 17.8 s with no reset in the job, and also in 29 s when
synthesized without the named reset inputs. The cause was not isolated further.
If a later RTL gives no answer again, the units can be proved alone with
``EQUIV_TOP`` while it is found.

The flow's placed netlist
-------------------------

The placed netlist of the flow at the time of this record was built from an
older synthesis, before the buffer store changed. Against the current RTL it
differs at a register file's write enable in the read buffer, as that change
explains. Against the synthesized netlist it was placed from, with the scan
constants and outputs as above, it proved equal in 50 s. Its 6,076 tap cells
have no pins and are dropped by the checker.

The flow then placed a netlist of RTL commit fbf776b at commit 5f4584a (run
place-4). ``make equiv-placed`` proved that placed netlist, with its scan flops,
16 chains and repair buffers, equal to the RTL in 18.4 s, and
``make equiv-selftest`` saw a copy with one output driver inverted refuted at
``mc_wr_data[6]`` in 97.4 s:

.. code-block:: text

   verdict                            EQUIVALENT
   wall time, s                       18.4
   equiv: proved
   ...
   differs at                         mc_wr_data[6] in frame 6
   equiv: the changed netlist differs at mc_wr_data[6], as it should

What is not checked
-------------------

- With two clocks the control rule is off, so glitches on clocks and resets and
  the crossings between ``clk`` and ``reg_clk`` are not judged here. The
  sign-off crossing check covers them.
- Macros are compared at their pins, so their contents are not.
- Once scan is in, ``scan_en`` and ``test_mode`` are held at 0. The shift path,
  the reset bypass of test mode and ``scan_out`` are left to the scan shift
  simulation.
- The clock tree and routed netlists are not built yet.
