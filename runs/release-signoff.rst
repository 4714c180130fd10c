Signed-off run for release 1.0
==============================

This record covers the clean run that release 1.0 is built from, the two
attempts that led to it, and the sign-off runs on its layout.

Tree step stopped (commit 0fa990e)
----------------------------------

``make eco`` from a fresh clone with an empty build folder, to test the new
far-leaf rule of the tree step (``flow/clock_tree.tcl``), stopped inside
the tree step 13 minutes in::

   clock_tree: 4 far leaf nets given a buffer beside their loads
   clock_tree: pass 0, 199 stream port registers below 2.72 ns
   clock_tree: pass 1, 15 stream port registers below 2.72 ns
   [ERROR EST-0104] inconsistent parasitics state

The stream lift's second pass resized four of its own stages with an odb
``swapMaster`` and then inserted new ones with ``insert_buffer``, and the
estimator refused the mix. The trial swin of ``runs/stream-window.rst`` had
not met it because its passes either resized or inserted. A copy of that
build ran the tree step alone three times: with ``replace_cell`` in place
of ``swapMaster`` it stopped in the same place; with the new stages of a
pass inserted before the resizes it ran through. That copy, taken on to
GDS on 6 threads without an ECO, read 103.5 ps as its largest clock pin
slew at the typical corner on the flow's own extraction, against 152.2 ps
at the TAP flip-flops of the swin layout read the same way. Commit b795fad
holds the fix.

Clean run (commit b795fad)
--------------------------

``make eco`` and then ``make signoff`` ran in a fresh clone of b795fad with
an empty build folder and an empty HOME, on 8 threads. The flow took 65
minutes to the final layout, the ECO 19 minutes (one round), the sign-off
command 46 minutes and the own checks about 40.

The tree step's log::

   clock_tree: clknet_5_2__leaf_u_blend.g_row\[0\].row_clock drove 4 loads from 303 um, now through leaf_near_0
   clock_tree: clknet_3_0_0_tck drove 6 loads from 365 um, now through leaf_near_1
   clock_tree: clknet_3_2_0_tck drove 5 loads from 436 um, now through leaf_near_2
   clock_tree: clknet_3_3_0_tck drove 5 loads from 398 um, now through leaf_near_3
   clock_tree: clk mean arrival 2.782 ns at the slow corner after 0 delay stages
   clock_tree: cfg_clk mean arrival 2.804 ns at the slow corner after 4 delay stages
   clock_tree: tck mean arrival 2.731 ns at the slow corner after 3 delay stages
   clock_tree: 210 stream port registers lifted on 54 leaves, 0 still below 2.72 ns, clk mean 2.786 ns

The ECO's first extraction read setup +0.073 ns and hold +0.047 ns, and 38
slew misses on the BIST enable, which the flow's case analysis hides from
its repair. One round of repair met every limit on sign-off's
extraction::

   eco_rounds: round 0: parasitics=pass slack=pass electrical=fail
   eco: after timing repair, slow corner: setup WNS 0.058 ns, TNS 0.000 ns, hold WNS 0.200 ns
   eco: 47 nets to route again
   eco_rounds: round 1: parasitics=pass slack=pass electrical=pass

The sign-off command passed 29 checks and failed one::

   FAIL  clocks       55 of 56 items passed, 1677 s
         fail pending/*: nothing fails under the pending row smar:clocks: remove the row
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL smar (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

Every item of clocks passed, clock pin slew included; the failure is the
pending row for the tck leaf slew, which was still in ``signoff/pending``
and had nothing left under it. The own checks passed, each on the final
layout unless named otherwise:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, placed database
     - design cells and macros 54.4% of the core, 56.5% placed
   * - Floorplan, final layout
     - 60.2% placed
   * - Chains
     - 8 chains of 1,028 to 1,029 flip-flops (0.10% apart), 8,231 in
       all, 4 lockup latches, 0 misses
   * - Scan shift (Icarus, final netlist)
     - PASS
   * - Four-state reset (Icarus, final netlist)
     - PASS
   * - clk insertion and skew, all modes
     - 2.693 ns and 0.404 ns slow, 1.206 ns and 0.200 ns fast
   * - Stream port registers, slow corner
     - 2.452 to 2.636 ns at 881 registers in func, bist and tap and at
       1,578 in shift and capture
   * - IR drop at 1.25 times workload and March power
     - 0.966% worst (VDD, fast corner, 124.6 mW, workload), 2% allowed
   * - March test with a stuck bit, RTL and final netlist
     - PASS, every case as expected, the case without an injected fault
       failing as it should

``signoff/pending`` was emptied in commit 70ce81c, and ``runs/signoff.csv``
took this layout's figures from ``signoff run --only
size,placement,routing,parasitics,slack,power,sdc,constrained,exceptions
--record`` on the same layout. Every figure had stayed within 2% of the
previous record, so the record check above passed against the old one.

Sign-off step again (commit 70ce81c)
------------------------------------

The clone was brought to 70ce81c, which changes only
``signoff/pending``, ``runs/signoff.csv`` and the specification, none of
them an input of the flow or the ECO, and ``make signoff`` ran again on
the same build: the flow and the ECO were up to date, so it ran the
sign-off command and every own check. ``signoff run --release`` ran
beside it on the same layout, with ``--out build/signoff/release``.

Both ended in SIGNOFF PASS::

   make signoff (build/signoff/smar), about 60 minutes:
   PASS  clocks       55 of 55 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 3372 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS smar: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run --release (build/signoff/release), 34 minutes:
   PASS  clocks       55 of 55 items passed, 2038 s
         slew/func/typ_1p20V_25C: 103.51 ps (at most 150), u_sequencer.release_limit[6]$_DFF_PN0_/CLK; 0 of 8277 pins over
   PASS  drc          3 of 3 items passed, 1672 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS smar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's figures equal the other's: setup +0.062 ns, hold
+0.050 ns, 71.09 mW, sign-off's IR drop 0.694% (VDD) at the workload's
power, coverage 99.7% of lines and 99.5% of branches, mutants 30 of 30
and 18 of 20 in control (survivors 98 and 99, as before). The kit's extra
DRC rules, which the release leaves out at this size, passed in the
``make signoff`` run. The own checks of this second ``make signoff``:
floorplan at placement and on the final layout, chains, scan shift,
four-state, clock check (the same figures as above) and the March fault
runs on RTL and on the final netlist passed, and the IR check read 0.966%
worst again. The target ended with::

   signoff: the command and every own check passed

Hand-off
--------

``make handoff SIGNOFF_OUT=build/signoff/release`` wrote the views from
the ECO's layout and the release run, in the clone at 70ce81c, and read
each back (``scripts/handoff_readback.py``)::

   handoff_inputs: the sign-off run read this GDS (build/flow/results/ihp-sg13g2/smar/eco/6_final.gds) and database (build/flow/results/ihp-sg13g2/smar/eco/6_final.odb)
   handoff_inputs: verdict PASS, release True, commit 70ce81c
   handoff_lef: smar, 2268 x 1417.5 um, 369 pins, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   handoff_chains: 8231 flip-flops and 4 lockup latches in build/handoff/smar_scan_chains.csv
   handoff_tap: the interface document's TAP section agrees
   handoff_readback: PASS all 29 readers
   handoff_manifest: 30 files listed in build/handoff/MANIFEST

What was read back: the GDS in KLayout (one top cell, box equal to the
die, no TopMetal2, every pin labelled and drawn as the abstract gives it);
the LEF in OpenROAD (class, size, pins by edge and layer, obstructions);
each of the ten Liberty models linked in OpenROAD against the abstract's
pins, and each mode's slow model against its fast one; each mode's SDC at
both corners in plain OpenSTA with the netlist and SPEF, whose worst setup
and hold slack equal the sign-off run's to 1 ps; the typical SPEF with the
netlist; and the chain order against the chain file that the scan shift
simulation passed on this layout. The same views, written from the
``make signoff`` run's folder before, passed all 29 readers too.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run of 1c4ef15
     - This run
   * - Setup slack, slow (ns)
     - +0.099
     - +0.062
   * - Hold slack, fast (ns)
     - +0.054
     - +0.050
   * - Clock pin slew, typical (ps)
     - 151.8 (4 TAP pins over)
     - 103.5 (none over)
   * - Stream port registers, slow (ns)
     - 2.323 to 2.620, 3 of 881 below 2.4
     - 2.452 to 2.636, none below
   * - clk insertion and skew, slow (ns)
     - 2.682, 0.387
     - 2.693, 0.404
   * - Chain check, shift and four-state simulations
     - fail (sized scan flip-flop)
     - pass
   * - Cell area (um2)
     - 995,356
     - 996,127
   * - Power, workload, typical (mW)
     - 70.92
     - 71.09
   * - Wire length (um)
     - 3,269,010
     - 3,271,390
