Samarinda-MAR design review
===========================

The plan of Samarinda-MAR has been through two reviews, and the plan of
each later release through one more. Each review worked concrete cases
through the plan and recomputed its budgets. Each row below
gives a failing case that a review showed, with the fix that is now in
the Samarinda-MAR specification or interface, or the reason why none is
needed.

The cover is the testbench run or flow step that must show the fix.
Testbench runs are named by their ``test`` plusarg and run on the RTL and
on the netlists. The decision loop figure is ``FIGURE
decision_loop_cycles``, which every run that processes blocks prints from
the ``LOOP`` register. Every testbench run named here passes on the RTL,
in signoff's bench check at commit 9778760, and prints a decision loop
of 8. In the first whole sign-off run every run also passed on the
synthesized and the final netlist, from three random starts and from all
ones (run record First whole sign-off run). A row is closed only when all of its
covers pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - 1
     - Three current blocks are live at once, but the plan had two
       buffers. With ``cur_*`` never stalling, block x+1 fills the buffer
       that still holds block x-1 before that block is blended.
     - serious
     - Three block buffers used in rotation (filling, matching, blending).
     - ``test=workload`` with ``cur_*`` always valid and every output beat
       compared with the model
   * - 2
     - The compensated read kept nine pixels. At a horizontal vector of +4
       quarter pixels the chroma of output column 80 (Cb) in block 10
       needs columns 80 and 82, and the nine pixels kept from column 81
       miss column 80.
     - serious
     - The compensated read keeps ten pixels from the even column that
       starts its word. Candidates keep nine.
     - ``test=workload`` with odd and fractional horizontal vectors, the
       chroma of every output compared with the model
   * - 3
     - At a row change of a 1920-pixel field the last right strip (239)
       was never loaded, and next-row strip 0 overwrote strip 224 while
       block 231 still needed it at -48 pixels.
     - serious
     - The ring runs a full block ahead, the next row's strips 0 to 7 are
       loaded during the last eight blocks, and the last block's
       compensated read runs before those writes reach its slots.
     - ``test=workload`` over at least two full 1920-pixel rows, and
       ``test=edges`` with the pan vector at +48 and -48 pixels
   * - 4
     - Candidates from outside the field (UR in row 0 and at the last
       block, T0 at the last two blocks, T1 in the last row) read vector
       memory that nothing wrote. A power-up value could win and spread
       through L, UR and ``vout_*``.
     - serious
     - Such a candidate is the zero vector, and so are T0 and T1 in a
       field with no previous field.
     - ``test=edges``, which checks ``vout_*`` in row 0, at the last block
       of a row and in the last row, and the netlist runs from random and
       all-ones start states
   * - 5
     - The last block of a field waited for the next field's first block,
       so after the last field its 16 ``out_*`` beats never left.
     - serious
     - After the last block of a row or field, its compensated read and
       blend run at once.
     - Every testbench run, since each ends on a complete field and waits
       for its last ``out_*`` beat under a watchdog
   * - 6
     - The decision loop was measured only without stalls. A sequencer
       that waits for the next block's data after the last candidate line
       stretches the loop to about 56 cycles at the 1080i60 rate.
     - serious
     - The last candidate starts only when the next block's current pixels
       and strips are in place. The limit bounds the largest loop over
       every run.
     - ``FIGURE decision_loop_cycles`` from every run that processes
       blocks, ``test=stalls`` (seeds 1 and 2) included
   * - 7
     - Capture-IR loaded the SCAN code, so an instruction scan without
       shift cycles raised test_mode during video.
     - minor
     - SCAN is 1000 and RUNBIST 1001, and the captured 0001 decodes as
       BYPASS.
     - ``test=tap``, which performs such a scan and checks that test_mode
       stays 0
   * - 8
     - The tap mode left test_mode free, so it timed ``scan_out`` from the
       7.5 ns ``clk`` against the ``tck`` budget and saw the raw resets
       through the bypass.
     - minor
     - The tap mode holds test_mode at 0 and leaves the BIST start and
       BIST enable free.
     - Sign-off timing and crossings in the tap mode
   * - 9
     - A RUNBIST entered during traffic changed ``*_BIST_EN`` while the
       banks were accessed, against the macro datasheet, so the first
       March write could be lost and a good macro reported as failing.
     - minor
     - The sequencer is stopped and every ``MEN`` and ``BIST_MEN`` is low
       for one cycle on each side of a change.
     - ``test=bist``, started during traffic, with an assertion on that
       rule
   * - 10
     - The three vector memories are 3 x 236.80 = 710.4 um wide and the
       bank column 702.83 um. Kept inside the column they overlap.
     - minor
     - The row overhangs the central column by about 20 um.
     - The CI floorplan check (``scripts/check_floorplan.tcl``) and
       the sign-off macros check
   * - 11
     - The specification's cell bar of 62,000 lets a netlist of up to
       93,000 cells pass, three times the planned 31,000.
     - minor
     - No change. Synthesis settings alone move the count by half, so the
       bar is a ceiling against a runaway netlist. The planned size is
       held by the cell count at first synthesis and by ``BLEND_LANES``.
     - The cell count at first synthesis, recorded in the run record First synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - 12
     - A ``vout_ready`` stall of about 700 cycles fills the two-beat skid
       buffer and the packing register. The next winner has no place, so
       either the vectors on ``vout_*`` shift or the loop exceeds 8
       cycles.
     - serious
     - The last candidate starts only when a place in the ``vout_*``
       buffer is reserved for its winner.
     - ``test=vout_stall``
   * - 13
     - A reset of one domain, applied asynchronously to the crossing logic
       of the other, cleared it in mid-cycle while that domain ran (the
       register write strobe, ``cfg_ack``).
     - serious
     - Each reset reaches the other domain through a two-flop synchronizer
       and is applied there as a synchronous clear. The minimum reset
       lengths include that synchronizer.
     - ``test=reset_lengths`` and ``test=resets``
   * - 14
     - Reading the BIST status went through Update-DR back to
       Run-Test/Idle, which started the March test again.
     - minor
     - The test starts only at the first rising ``tck`` edge in
       Run-Test/Idle after Update-IR has loaded RUNBIST, and the status is
       kept until RUNBIST is loaded again.
     - ``test=bist``
   * - 15
     - A field with no previous field still loaded rows 0 and 1 from
       ``vin_*`` and the reference strips, so the block could hang or
       blend against stale memory.
     - serious
     - Such a field takes no ``ref_*`` or ``vin_*`` beats, passes the
       current pixels unchanged and outputs zero vectors.
     - ``test=edges``, and the first field of every run
   * - 16
     - The stream port budgets left out the clock latency of the
       neighbouring trees, so a tree much shorter or longer than the
       arbiter's would use up the input budget or the hold margin.
     - serious
     - The trees of the arbiter, this block and the deinterlacer are built
       to a common insertion target, with every register on a stream port
       path within 0.3 ns of it.
     - ``scripts/clock_check.sh`` on the final layout, in every mode at the
       slow corner
   * - 17
     - A 1080i field has 540 lines, which is 67.5 block rows, and the half
       row was undefined.
     - serious
     - The last block row takes and gives 16 beats a block, lines from H
       onwards add nothing to the SAD, reference reads are clamped at
       line H-1, and the receiver discards the extra output lines.
     - ``test=half_row``
   * - 18
     - The weight lookup of the blend unit missed setup after routing by
       0.209 ns, after a long wire from the current buffer. A fourth lane
       stage keeps one more step in flight while ``out_ready`` is low, and
       the packing buffer might overflow.
     - serious
     - The weight lookup has a stage of its own. No slot is added,
       because the last stage appends only while at most three pixels
       wait and every stage holds together, so the step in flight never
       reaches the buffer early.
     - ``test=stalls`` with ``out_ready`` stalled at random, and the
       sign-off slack check on the final layout

Release 1.1 review
------------------

The plan of release 1.1, the MC_OFF change made as an ECO on the routed
1.0 layout with spare cells, was reviewed in the same way. Rows 19 to 23
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - 19
     - Forcing the decision to keep the zero candidate gated the decision
       compare, which selects the sequencer's loop address, the tightest
       path of 1.0 (+0.062 ns at sign-off). The copied cone is unsized
       synthesis output in leftover sites, with no start cell allowed to
       move, so setup would miss.
     - serious
     - In an MC_OFF field the candidate unit forms every candidate as the
       zero vector. No register of the decision unit or the sequencer
       changes its next state.
     - The ECO stage's list of changed registers, which fails on a
       register of ``u_decision`` or ``u_sequencer``, and the slack check
       of ``smar-mc_off``
   * - 20
     - A tied spare scan flip-flop is in no chain and has no clock, so the
       chain check reports it, the shift simulation stops on it and the
       clock check fails on a sink that no clock reaches.
     - serious
     - The three checks skip instances named ``spare_*``, give the reason
       in the script, and print the count skipped, which must equal the
       spare table's count of flip-flops.
     - Each check on the 1.1 layout, and a bad input in which a
       flip-flop outside the spare grid is left out of a chain
   * - 21
     - Leaves are built with clusters of eight, the Liberty fanout limit.
       The nearest leaf to a new register in the packed north band already
       drives eight sinks, and a ninth fails the fanout check in every
       mode.
     - serious
     - The new register takes the nearest leaf of the same gated domain
       with fewer than eight sinks, or a new leaf buffer on that leaf's
       driver.
     - The electrical check of ``smar-mc_off`` and
       ``scripts/clock_check.sh`` on the 1.1 layout
   * - 22
     - A write during a field must read back at once and must not change
       the field in progress. With one flip-flop either the read returns
       the old value or the field in progress changes.
     - serious
     - The register bit beside the read multiplexer and its field copy
       beside its loads, both scan flip-flops with a chain position and
       a clock leaf of their own.
     - ``test=mc_off``, which changes MC_OFF during a field, reads it back
       and checks the field in progress and the next one
   * - 23
     - With MC_OFF in ``CONTROL``, writing 0x2 after reset clears NO_PREV,
       and the first field waits for a previous field that does not exist.
       A read-modify-write races the field start's clear of NO_PREV.
     - serious
     - MC_OFF is bit 0 of a new register ``TUNE`` at 0x0B, unmapped in
       1.0. ``CONTROL`` keeps its 1.0 meaning.
     - ``test=mc_off``, which writes ``TUNE`` right after reset, and
       ``test=registers`` with ``TUNE`` in its map

Release 1.2 review
------------------

The plan of release 1.2, the CNR_OFF change made in metal alone on the
routed 1.1 layout with its spare cells, was reviewed in the same way.
Rows 24 to 26 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - 24
     - The ``TUNE`` register sits beside the register port, where the
       chains run through ``cfg_clk`` flip-flops and the four lockup
       latches. A spare flip-flop stitched into the nearest chain can land
       between two ``cfg_clk`` flip-flops, so the chain crosses between
       the trees twice without a latch, the chain check fails and shift
       loses its hold margin. No spare cluster holds a latch.
     - serious
     - A used spare flip-flop goes only between two consecutive ``clk``
       flip-flops of a chain, never beside a ``cfg_clk`` flip-flop or on
       the ``cfg_clk`` side of a lockup latch.
     - The chain check on the 1.2 layout, and the scan shift simulation
       through both used spares
   * - 25
     - The flow buffered reset, scan enable, the field-start strobe, the
       write data and address bits and the chroma bits to the Liberty
       fanout limit of eight, as it did the clock leaves. A ninth pin on
       any of them fails the fanout check in every mode, and a metal-only
       change cannot add the buffer that 1.1 would have.
     - serious
     - Every net that gains a pin is tapped at a branch with fewer than
       eight pins, or its new pins are split off through a spare buffer
       or a spare inverter pair.
     - The electrical check of ``smar-cnr_off`` in every mode
   * - 26
     - The ECO takes up and routes again every net whose pins change. A
       long strobe, reset, scan enable or clock branch with Metal5 and
       Via4 shapes in 1.1 comes back without them, and the frozen check
       fails on its held layers. Keeping the old wiring and adding a
       branch below Metal5 can leave the branch's gates joined to their
       driver only through Metal5, an antenna violation that only a
       Metal5 jumper or a diode could mend.
     - serious
     - The stage taps, cuts or extends only nets whose 1.1 wiring has no
       Metal5 or Via4 shape. Before routing it lists the layers of every
       net that it will change, and it stops if one holds Metal5 or Via4.
     - The frozen check's held layers and the antenna check of
       ``smar-cnr_off``, and ``tests/cases/cnr_off_layout_checks.sh``, in
       which the stage stops on a net given a Metal5 wire
