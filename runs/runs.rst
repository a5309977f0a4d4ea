Runs
====

One row for each layout run that decided something. Slack is setup at SS with
placement parasitics and ideal clocks, from the placed timing report, until the
clock tree is built. Hold is not judged before the clock tree. Area is the
placed design area including the 17,621 um2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - place-1
     - working tree before 1b867f9, with the receive units not yet committed
     - placement
     - -241.2
     - not kept
     - not run
     - not run
     - not run
     - 32,028
     - placement_first.rst
   * - place-2
     - working tree before 1b867f9, a later synthesis
     - placement, and a trial global route
     - -115.1
     - -51.8
     - not run
     - 3,229 (M6 2,884)
     - not run
     - 32,028
     - placement_first.rst
   * - place-3
     - b99de6f
     - placement
     - +25.1
     - 0.0
     - not run
     - not run
     - not run
     - 32,182
     - placement_first.rst
   * - place-4
     - 30a1f4e
     - placement, early sign-off, floorplan check
     - -11.6
     - -0.012
     - not run
     - not run
     - not run
     - 31,922
     - placement_first.rst
