First whole sign-off run
========================

The first routed layout at the frozen outline came from the flow of commit
f27d028 without its Metal3 channel adjustment, which had been dropped
(``runs/frozen-outline-global-route.rst``). Detailed routing took 32
minutes on 8 threads and ended with no violation and no antenna
violation. ``signoff run signoff/smar.toml`` then ran whole in 48 minutes
on 8 threads.

::

   PASS  lvs          11 of 11 items passed, 1420 s
   PASS  gatesim      22 of 22 items passed, 1449 s
   PASS  ir           2 of 2 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 2864 s
   FAIL  slack        90 of 105 items passed, 1215 s
   FAIL  electrical   0 of 46 items passed, 1214 s
   SIGNOFF FAIL smar (not signed off): 24 passed; failed: rtl, structure, crossings, slack, electrical

DRC, LVS, routing, antennas, the grid, IR drop (at the workload's
83.8 mW), the bench on both netlists from random starts, coverage and
mutants passed. Five checks failed. Each cause and its fix follow.

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
     - Fix
   * - slack, setup in func, bist, tap
     - -17.84 ns, ``scan_in[5]`` to a chain head's SCD
     - The scan flip-flops keep their SCD setup check whatever SCE holds,
       and the tck to clk bound of 7.5 ns met the 22 ns input budget. The
       flow had bounded ``scan_in`` only in its own copy of func mode.
     - ``scan_in`` is bounded like ``trst_n`` (budget plus one clk period)
       in every mode that sources the crossings
   * - slack, hold in shift and capture
     - -0.28 ns, ``scan_in[6]`` to a chain head's SCD
     - The flow's func mode released hold from tck to clk, so no hold
       buffer went onto ``scan_in``, while shift mode times it against tck
     - The flow keeps that hold check
   * - electrical, capacitance
     - 41 pins, bank ``A_DOUT`` up to 92.1 fF against 64 fF
     - The flow's estimates read these nets well below the extracted
       figure. On the routed database with placement estimates only 10
       violations showed, and ``repair_design`` mended all of them.
     - Repair with 40% capacitance and 30% slew margin
   * - electrical, slew
     - 46 macro input pins, up to 0.827 ns against 0.595 ns
     - As above, on nets that drive the same pin of two banks
     - As above
   * - electrical, fanout
     - ``clkbuf_0_cfg_clk`` drives 16
     - The tree builder leaves the root of the small cfg_clk tree over
       the limit
     - ``flow/clock_tree.tcl`` splits any tree net over 8 loads
   * - structure
     - 4 latches not listed
     - The lockup latches
     - Listed under ``[[allow]]`` with their reason
   * - crossings, capture mode
     - 6 paths from chain tails to ``scan_out`` taken as crossings to tck
     - In the test modes the tester drives the three clocks from one
       timing set, which the configuration did not say
     - ``related_clocks`` names the three clocks. The functional modes
       still keep them apart by their bounded crossings.
   * - rtl
     - 541 of 8,150 registers' next states and 547 macro inputs differ
       from the RTL
     - Not found. 627 RTL registers and 248 netlist registers have no
       partner, and the registers named as different lie behind them.
       The bench passes on the final netlist from four starts and the
       final netlist is proved equal to the synthesized one.
     - Open

Two of the project's own checks also missed on this layout. The clock
check read a late arrival of 3.094 ns at the clock pins of bank 7, and
the floorplan check found 23 cells in the macro keep-outs, because
``flow/detail_place.tcl`` removed the keep-outs together with the channel
limits. Both were fixed before the next run
(``runs/signoff-final-layout.rst``).
