MC_OFF ECO on the 1.0 layout
============================

Release 1.1 adds ``TUNE`` and the MC_OFF field to the routed layout of
release 1.0 by an ECO, with the spare cell clusters in the same base-layer
change. ``make mc_off`` ran the stage (``eco/mc_off.sh`` at commit
57d574e, ``eco/mc_off.tcl`` at 77b5ae9) on the 1.0 layout rebuilt from
committed files, whose GDS has release 1.0's digest (run record Rebuild of
release 1.0). It took 37 min on 8 threads: 35 s of synthesis, 112 s of
proof, 13 min for the change and its routing, one repair round of 17 min,
and two extractions of 2 min each.

Change
------

The patched RTL was synthesised as the flow does (49,611 cells against
49,493). A Yosys proof matched the two netlists register by register, with
the two new registers free, and proved 27,783 of 27,864 compare points
equal. The 81 that differ are the registers whose next state changed:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Why
   * - ``u_candidate.t0_vector``, ``t1_vector``, ``global_vector``,
       ``left_update``, ``upper_update``
     - 16 each
     - zero in an MC_OFF field
   * - ``u_registers.read_data``
     - bit 0
     - reads ``TUNE`` at 0x0B
   * - ``u_registers.mc_off_q``, ``u_registers.field_mc_off``
     - 1 each
     - new: the register bit and its field copy

No register of ``u_decision`` or ``u_sequencer`` changed, which the stage
checks and fails on otherwise. The fan-in cones of these 83 registers,
684 gates to 226 leaves, were copied into the layout, and the 504 old
gates and buffers left driving nothing were removed, with no antenna
diode on their nets. The 686 new cells were legalized with every start
cell locked, 6.5 um from their targets on average and 21.8 um at most.

Both new flip-flops joined chain 0, whose tail was nearest (245 um and
275 um), so the chains hold 1,028 to 1,031 flip-flops, 0.29% apart. Each
takes its clock from a leaf of the free-running ``clk`` domain of its RTL
neighbours that had seven sinks (``clknet_leaf_148_clk_regs`` and
``clknet_leaf_129_clk_regs``, 73 um and 50 um from their drivers), so no
leaf buffer was needed.

The spares went into free sites on a grid of 15 by 9 points, 148.6 um by
153.3 um apart: 100 points fall in the cell rows, 45 of them in the north
band. That is 100 clusters and 1,300 cells (300 ties), 16,330 um2 or
1.64% of the cell area. The plan asks for clusters about 150 um apart and
about 1% of the cell area, and its cluster of 163 um2 cannot meet both. The
pitch was kept, so that every part of the cell area has spares within
about 110 um.

Repair
------

The first extraction met setup (+0.064 ns) and hold (+0.048 ns) but
failed the fanout check in every mode and corner:

::

   FAIL  electrical   31 of 46 items passed, 121 s
           fail fanout/func/slow_1p08V_125C: 24 pins over; worst mc_off_42754/Y 32 (at most 8), mc_off_42930/Y 32 (at most 8)

The copied cones are synthesis output, whose select nets fan out to 32
pins. The round's design repair buffered them and cost setup (-0.549 ns
on its estimate), and its timing repair recovered it (+0.107 ns on the
estimate). It added 74 buffers, sized 4 start cells in place and sized 3
of them back for lack of room, and rerouted 126 nets.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup, slow
     - Hold, fast
     - Electrical
   * - 1.0 layout
     - +0.062 ns
     - +0.050 ns
     - 46 of 46
   * - Round 0, after the change
     - +0.064 ns
     - +0.048 ns
     - 31 of 46
   * - Round 1, after repair
     - +0.057 ns
     - +0.047 ns
     - 46 of 46

The frozen check of ``smar-mc_off`` on the result: 0 start cells moved,
504 removed (all listed), 2,060 added, 4 resized and 2,778 nets rerouted,
with pins, pin order and outline unchanged. ``runs/final-layout.png``
shows the spare grid in green (``make final-picture``), and
``runs/layout-1.0.png`` the 1.0 layout.

Not done by the stage: it buffers the cones' select nets only in the
repair round, so every run needs one round. The antenna repair after the
round's routing ran once.

Sign-off of the 1.1 layout
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 89e2385 then ran the
sign-off command on this layout beside the own checks. Every own check
passed: the floorplan checks (60.8% utilization after the ECO), the chain
check (8,233 flip-flops in chains, 4 lockup latches, 100 spare flip-flops
skipped, as listed in the spare table), the shift simulation through all
eight chains, the four-state simulation, the clock check, the IR check,
the March fault cases on the patched RTL and the 1.1 netlist, the spare
cases, the mutant proofs (environment, 98, 99 and 109) and the digest of
the rebuilt 1.0 GDS. The sign-off command passed 30 checks and failed one:

::

   ERROR faults       0 of 1 items passed, 3 s
           error moved_start_cell: the fault's build failed, which is no catch ...:
           frozen_moved_cell: ERROR no instance u_registers.no_prev_q

The fault script looked the register up by its RTL name, but the layout
names it ``u_registers.no_prev_q$_DFFE_PN1P_``, and a second error took
the first row of the row list wrongly. With both fixed,
``signoff run signoff/smar_mc_off.toml --only faults`` passed: the frozen
check failed on the moved cell as it must. The whole run has not been
repeated, so the layout is not yet signed off by one run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 layout
   * - Setup slack, slow corner
     - +0.062 ns
     - +0.057 ns
   * - Hold slack, fast corner
     - +0.050 ns
     - +0.047 ns
   * - Electrical
     - 46 of 46
     - 46 of 46
   * - Clock pin slew, typical
     - 103.5 ps
     - 103.5 ps
   * - clk insertion, slow and fast
     - 2.693 ns, 1.206 ns
     - 2.694 ns, 1.207 ns
   * - clk skew, slow and fast
     - 0.404 ns, 0.200 ns
     - 0.405 ns, 0.200 ns
   * - Stream port registers, slow
     - 2.452 to 2.636 ns
     - 2.462 to 2.639 ns
   * - IR drop, own check (VDD, fast)
     - 0.966% at 124.56 mW
     - 0.966% at 124.62 mW
   * - IR drop, sign-off
     - 0.694%
     - 0.694%
   * - Power, workload, typical
     - 71.09 mW
     - 71.15 mW
   * - Synthesised cells
     - 49,482
     - 49,600
   * - Placed cells, cell area
     - 53,953, 996,127 um2
     - 55,510, 1,014,700 um2
   * - Wire
     - 3,271,386 um
     - 3,304,190 um
   * - Final netlist against RTL
     - 9 of 27,688 points on random cycles
     - 11 of 27,694 points on random cycles
   * - Coverage, lines and branches
     - 99.7%, 99.5%
     - 99.71%, 99.52%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
   * - DRC (extra rules included), LVS, antennas, routing
     - clean
     - clean

The run wrote the main figures of ``smar-mc_off`` into
``runs/signoff.csv``.

The register proof of the stage, ``eco/cones.py changed``, was seen to
fail on four bad inputs (``tests/cases/mc_off_cones.sh``, run on this
build's netlists): a register of ``u_decision`` given another input
("the change reaches u_decision.best_cost[0]"), an unmapped cell, a wrong
list of new registers, and a 10 s time limit.

The layout checks inside the stage were seen to fail later, by ``make
mc_off-cases`` (``tests/cases/mc_off_layout_checks.sh``) on the same
build at commit 4110b46 with the test added. It runs copies of
``eco/mc_off.tcl`` and ``eco/repair.tcl`` up to the end of their checks,
each with one line put in, and took 3 min 9 s:

.. code-block:: text

   mc_off_layout_checks: layout good: reaches the end of the checks, as it must
   mc_off_layout_checks: layout moved: stops, as it must: Error: mc_off.tcl, 571 mc_off: 1 start cells moved
   mc_off_layout_checks: layout gone: stops, as it must: Error: mc_off.tcl, 574 mc_off: 505 start cells are gone, 504 were removed
   mc_off_layout_checks: layout chain: stops, as it must: Error: mc_off.tcl, 499 mc_off: chains from 1028 to 1056 differ by 2.72%, over 2%
   mc_off_layout_checks: repair good: reaches the end of the checks, as it must
   mc_off_layout_checks: repair moved: stops, as it must: Error: repair.tcl, 151 repair: 1 start cells moved

Its first two tries were misses of the test itself and are kept as such:
the ORFS command was lost inside the case procedure, so every case missed,
and then the good case's pattern for a moved cell matched "fillers
removed". The test is not part of ``make signoff``.
