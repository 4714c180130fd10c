Mutant proofs
=============

The bench of release 1.0 left two control mutants of the sequencer alive,
98 and 99, and the sign-off command's own proof of each stopped undecided.
``tests/cases/mutant_proofs.sh`` now proves both equivalent to the
unmutated sequencer at its outputs.

The miter holds two copies of ``smar_sequencer``, one with the mutation,
driven by the same inputs. Reset is asserted in the first cycle, registers
without a reset start equal but otherwise free, and all 26 outputs are
asserted equal in every cycle. The same run proves that every register the
mutation does not touch stays equal, relates the mutated registers
explicitly, and proves about 40 invariants of the unmutated sequencer.
SymbiYosys proves it by k-induction (smtbmc with yices, depth 4). Before
each proof the driver proves its patch equal to the command's own mutation
of the matching Yosys cell, read from the release run's ``mutants.csv``
and ``mutated.v``, so the proof is of the mutant that the command drew.

The sequencer's inputs are constrained by six assumptions. Each is a
property of the rest of the design, and a separate environment proof shows
all six on the top level with the candidate unit, the memory wrappers, the
clock gates, the register port and the TAP cut to free values. Mutant 98
needs all six, and mutant 99 passes without A4 and A6.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Design fact behind it
   * - A1: ``field_blocks`` is a nonzero multiple of 16, ``field_lines`` at
       least 16
     - The register working copies
   * - A2: ``field_blocks``, ``field_lines`` and ``field_no_prev`` change
       only after a field start or at reset
     - The register working copies
   * - A3: ``strips_written`` clears after a field start and steps by 1
       only while below ``release_limit``
     - The window
   * - A4: ``best_update`` comes exactly 5 cycles after ``select_valid``
     - The match and decision units
   * - A5: a sequencer state other than IDLE implies ``field_active``
     - The block flow
   * - A6: in IDLE, ``buffer_full[match_buffer]`` is 0
     - The block flow

The argument for soundness: the mutated design can only leave the
original's trace after a first cycle in which the sequencer's outputs
differ. Up to that cycle the rest of the design behaves as in the
original, so the assumptions hold there, and the miter shows that no such
cycle exists.

Results
-------

Runs of the driver with one thread a task, on the 1.0 RTL and on the 1.1
copy made by ``eco/sources.sh``. Runtimes vary with the load of the
machine.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Runtime
   * - Environment proof
     - proved, depth 4
     - 54 s
   * - Environment cover, first skipped block
     - reached at step 19
     - 6 s
   * - Mutant 98 proof
     - proved, depth 4
     - 61 s
   * - Mutant 98 cover
     - reached at step 19
     - 6 s
   * - Mutant 99 proof
     - proved, depth 4
     - 52 s
   * - Mutant 99 cover
     - reached at step 11
     - 3 s
   * - Driver on the 1.0 RTL
     - PASS
     - 186 s
   * - Driver on the 1.1 copy
     - PASS
     - 131 s

The driver was seen to fail three times on bad inputs. The command's mutant
1, which the bench catches in ``test=bist``, gives a counterexample at step
2 (``ref_allow`` 1 against 0 while ``bist_stop`` is high in the cycle after
a field start). A time limit of 10 s gives a time-out, which fails. A copy
of the blend unit that releases one step early leaves the environment
proof undecided, which also fails.

Not covered: the RTL's immediate assertions in ``smar_bist`` and
``smar_registers`` are left out of the environment proof, and the SVA in
the cut units is not read. A blend lemma holds only for ``BLEND_LANES`` =
2, and another value makes the proof fail. The covers reach neither a
second block row nor a field end in the short runs (``--deep`` reaches the
IDLE and SKIP split of mutant 98 at step 67 and mutant 99's first loop
group at step 83). The sign-off command's mutants check is unchanged by
these proofs and still lists 98 and 99 as survivors, above its bar.
