Runs
====

Each row is a run that decided something. Slacks are at the slow corner in
func mode unless a row says otherwise. A dash means that the stage did not
produce the figure. Timing before the clock tree uses ideal clocks and
placement parasitics, so those slacks are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `First synthesis <first-synthesis.rst>`_, four lanes
     - 42f4d09
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 40,918 cells without ABC buffers
   * - `First synthesis <first-synthesis.rst>`_, two lanes
     - 9778760
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 38,643 cells without ABC buffers
   * - `Placement on the estimated outline <placement-estimate-outline.rst>`_
     - 8de3a13
     - detailed placement
     - -0.245
     - -14.495
     - -0.418 (not repaired)
     - -
     - -
     - 914,042 um2 of cells, 61.5% of the core with the macros
   * - `Scan chains stitched by placement <placement-scan-chains.rst>`_
     - c94c82a
     - detailed placement
     - -0.280
     - -21.742
     - -0.376 (not repaired)
     - -
     - -
     - 8 chains of 1005 to 1006 flip-flops, 4 lockup latches
