Tests for the surviving control mutants
=======================================

Four control mutants survived the bench (``signoff run --only
lock,design,bench,mutants`` at commit b04b10c): 90, 98, 99 and 105. Two
checks were added to existing runs, so the bench still has eleven runs.
With them, the same run at commit 1c4ef15 (``-j 4``) caught 18 of 20
control mutants and 30 of 30 over all modules, and the clean sign-off run
passed mutants.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 90
     - ``rtl/smar_candidate.sv:351``, the condition of the vector memory
       write limit inverted
     - ``check_vin_refill`` in test=registers (also workload, edges and
       half_row): "20 vin beats taken when block 0,0 starts on out,
       expected 21"
   * - 105
     - ``rtl/smar_bist.sv:217``, ``u_bist.drain_q[1]`` stuck at 1, so the
       final drain is two cycles short
     - ``check_bist_length`` in test=bist: "BIST status with a tck edge 0.8
       clk cycles before done is due: 0x1, expected 0x0"
   * - 98
     - ``rtl/smar_sequencer.sv:681``, bit 3 of ``block_column`` cleared in
       the skip branch, that is at every block of a field without a
       previous field
     - survives the bench; proved to change no output (run record Mutant
       proofs)
   * - 99
     - ``rtl/smar_sequencer.sv:668``, ``row_end`` reloaded in every cycle
       outside STATE_SETUP
     - survives the bench; proved to change no output (run record Mutant
       proofs)

``check_vin_refill`` checks the lower bound on ``vin_*`` beats taken by
the first ``out_*`` beat of each block, which the specification now gives
(Vector memories). ``check_bist_length`` stops ``tck`` once so that a
rising edge falls 0.8 ``clk`` cycles before done is due, then 0.2 cycles
after, and reads the status three ``tck`` cycles later. It depends on the
March test length of 2,572 ``clk`` cycles that the interface now gives
(Memory BIST). Each check failed once on its mutant, and the late read
also failed on a variant whose drain ends one cycle late.

Mutant 98 clears bit 3 on the skip branch's input of the column
multiplexer. In a field without a previous field the column then runs 0 to
7, and after the field's last block the sequencer stays in STATE_SKIP
where the original returns to STATE_IDLE. An earlier version of this
record said that the mutant changed the column only after the last block;
the proofs in the run record Mutant proofs showed that reading wrong, and
showed that no output changes even so.

Mutant 99 weakens the strip test before the last candidates of a row, but block W-9 of the same row has already required
every strip of the row, and the strip count only grows within a field.
A copy of the bench that folded every output into a checksum on every
clock edge read the same checksums with each of these mutants as without,
over all eleven runs and eight more with 10% to 60% ``ref_*`` stalls, and
read different checksums under mutant 90. The sign-off command's own
proof stops undecided at its frame limit, so its mutants check still lists
both as survivors. The project's own proofs are in the run record Mutant
proofs.

Weaknesses: the refill check is a lower bound only and runs only in fields
whose ``vin_*`` never stalls, and the length check relies on ideal
synchronizer timing in the RTL and on stopping ``tck`` low.
