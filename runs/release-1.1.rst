Signed-off run for release 1.1
==============================

Release 1.1 is built from commit 4110b46. ``make signoff`` ran there as a
new user would: in a fresh clone with an empty build folder and an empty
HOME, on 8 threads, with nothing else on the machine but short tests. It
took 2 h 47 min in one uninterrupted run and ended with::

   SIGNOFF PASS smar-mc_off: 32 passed; not applicable: rebuilt, levels
   signoff: the command and every own check passed

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - 1.0 flow to GDS
     - 49 min
   * - 1.0 timing ECO, one repair round
     - 20 min
   * - MC_OFF ECO stage, one repair round
     - 37 min
   * - Sign-off command beside the own checks in two lanes
     - 61 min, of which DRC took 25 min at the end

The rebuilt 1.0 GDS has the digest of release 1.0's, 9803ab89 (the own
check ``scripts/gds_digest.py``), and the 1.1 GDS has the same digest,
3da7d559, as the one built last time in another folder (commit 57d574e,
``runs/mc-off-eco.rst``), so the ECO stage repeats exactly. Its record
reads as before::

   mc_off: round 0: parasitics=pass slack=pass electrical=fail
   mc_off: round 1: parasitics=pass slack=pass electrical=pass
   mc_off: met on the sign-off extraction after 1 repair rounds

   added cone 684, added spare 1300, removed gate 504, rerouted nets 1322
   round 1 added repair_buffer 74, resized start_cell 4, sized_back start_cell 3
   round 1 setup slow_1p08V_125C 0.057, hold fast_1p32V_m40C 0.047

The sign-off command passed every check, among them frozen (0 start cells
moved, 504 removed, 2,060 added, 4 resized, 2,778 nets rerouted), goals
(9 of 9), faults (the moved start cell fails the frozen check) and record
(17 of 17 figures equal to ``runs/signoff.csv``). Its mutants check still
lists 98, 99 and 109 as survivors, whose own proofs passed in the same
run (``runs/mutant-proofs.rst``).

Own checks in the same run:

.. code-block:: text

   check_floorplan: PASS (placed 1.0 database and final 1.1 database)
   check_chains: 8233 scan flip-flops, 8233 in chains, 4 lockup latches, 100 spare flip-flops skipped, 0 misses
   scan_shift: chain 0: length 1031 in the file, 1031 found, 1163 bits compared, none unknown, order matched at 16 cycles, pass
   four_state: PASS
   clock_check: func slow: clk arrival 2.289 to 2.694 ns, skew 0.405 ns
   clock_check: func slow: clk at 882 stream port registers: arrival from 2.462 ns to 2.639 ns
   clock_check: func fast: clk arrival 1.007 to 1.207 ns, skew 0.200 ns
   ir_drop: fast   VDD  workload    124.62    12.75  0.966%   2.0%  FILLER_210_1526/VDD (752.2, 816.5) pass
   gds_digest: PASS the same apart from date stamps
   mutant_proofs: PASS

``tests/cases/bist_fault.sh`` on the patched RTL and the final netlist,
``tests/cases/spare_skip_cases.sh`` and ``tests/cases/mc_off_cones.sh``
passed too. ``tests/cases/mc_off_layout_checks.sh`` came after this
commit and is not part of the run.

Release run
-----------

``signoff run signoff/smar_mc_off.toml --release --out
build/signoff/release`` then ran on the same layout in the same clone,
on 8 threads, in 32 min, and ended with::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS smar-mc_off: 32 passed; not applicable: rebuilt, levels

Its figures equal those of the run above. With ``--release`` at this size
the command leaves the kit's extra DRC rules out ("the kit's extra rules
were not run: this is a release of over 10,000 cells"). The run above,
on the same GDS, ran them and passed. Neither run checks density, and the
GDS holds no metal fill.

Hand-off
--------

``make handoff SIGNOFF_OUT=build/signoff/release`` ran from the release
run in the same clone in 6 min 17 s and wrote 31 files. Its manifest
reads::

   Sign-off run:  .../build/signoff/release, signoff 1.6d, verdict PASS, release yes
   Failed checks: none; open: none
   Made at:       commit 4110b46, by make handoff in 376 s

- All 30 read-back readers passed.
- The trial top routed all 367 signal nets on Metal2 to Metal5 with 0
  router violations and 757 vias. ``check_antennas`` with the block's pin
  figures found 26 nets over the ratio, and 0 after 26 diodes. The kit's
  DRC deck found 0 markers in the band around the block.
- At the slow corner all 82 timed port paths agree between the derated
  models and the netlist with its parasitics within 2% or 10 ps, and 3
  are unconstrained in both. The tightest is still ``scan_in[5]`` in shift
  and capture::

     trial_top: shift    scan      in    26.295   26.315     19.5   19.6  pass    scan_in[5] -> u_smar/u_sequencer.current[30]$_DFFE_PP_/SCD

These equal the trial hand-off of ``runs/handoff-1.1-trial.rst``. Not
covered, as there: hold through the models, the fast corner at the trial
top, supplies and TopMetal2 at the trial top, and the kit deck inside the
block beyond 3 um of its edge.

``make handoff-bad-inputs`` on those views first caught 18 of its 19
damaged views and missed one::

   handoff_bad_inputs: MISSED chains_swapped: failed without 'differ at bit'

The chain-order reader did fail, but on the 100 spare flip-flops, because
the test gave it no spare table. With the table passed whenever the
hand-off holds one (``scripts/handoff_bad_inputs.sh``, after commit
4110b46), the same views gave::

   handoff_bad_inputs: caught chains_swapped: handoff_chains_check: FAIL chain 5: hand-off and simulation differ at bit 0 (1029 and 1029 flip-flops)
   handoff_bad_inputs: 19 caught, 0 missed

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, slow (ns)
     - +0.062266
     - +0.056563
   * - Hold slack, fast (ns)
     - +0.049767
     - +0.047400
   * - Electrical
     - 46 of 46
     - 46 of 46
   * - clk insertion, slow and fast (ns)
     - 2.693, 1.206
     - 2.694, 1.207
   * - clk skew, slow and fast (ns)
     - 0.404, 0.200
     - 0.405, 0.200
   * - Stream port registers, slow (ns)
     - 2.452 to 2.636
     - 2.462 to 2.639
   * - Scan chains
     - 1,028 to 1,029
     - 1,028 to 1,031 (0.29%), 100 spare flip-flops outside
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
   * - Placed cells
     - 53,953
     - 55,510
   * - Cell area
     - 996,127 um2
     - 1,014,700 um2
   * - Wire
     - 3,271,386 um
     - 3,304,192 um
   * - Final netlist against RTL
     - 9 of 27,688 points on random cycles
     - 11 of 27,694 points on random cycles
   * - Bench items
     - 16 of 16
     - 17 of 17
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 17 of 20
