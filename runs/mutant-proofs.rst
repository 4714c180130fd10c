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

Mutant 109 of release 1.1
-------------------------

The bench of release 1.1, run on the copy that ``eco/sources.sh`` makes,
leaves one more control mutant alive: 109 holds ``start_delay[1]`` at 1
in the load of ``global_vector``, so the global candidate is loaded in
every cycle instead of at the field's begin. The candidate unit's own
output differs under it, so a proof at the unit's ports alone cannot pass.
The driver's case 109 proves it in two parts instead:

- A pair proof of two candidate units with shared inputs: every output
  but the global candidate is equal in every cycle, and the global
  candidate is equal whenever it is settled, that is once a field's begin
  has passed and in any cycle that is not a field's begin (k-induction,
  depth 8). The vector memories are cut out, and their outputs are
  assumed equal only while both copies have driven the same memory pins.
  The one assumption is that ``pan_vector`` and ``field_mc_off`` change
  only in the cycle after a field start or around reset.
- An environment proof on the whole design, the one of mutants 98 and 99
  with two more groups of checks: the sequencer takes the global candidate
  into a job, and the decision unit reads it, only when it is settled; and
  the assumption above holds (k-induction, depth 4, with 15 supporting
  invariants and 42 checks on the order of candidate lines in the
  pipeline).

The environment proof holds whatever the candidate unit does, so it holds
for the mutant too, and the two parts together show that no port of the
block changes. The driver on the 1.1 copy (environment, 98, 99 and 109)
passed in 266 s, and on the 1.0 RTL, where it leaves 109 out with a
message, in 202 s. It failed on the killed mutant 31 (``t0_vector`` 0x0000
against 0x8000 at step 5), on case 109 pointed at the 1.0 RTL, on a wrong
patch, on a 20 s time limit and on an environment proof missing one
invariant.

Not covered: the points at which the global candidate is read were taken
from the RTL, so a reader added later would not be caught; no cover
reaches an actual read, which needs 512 reference beats first; the unit's
``vout_space`` property is left out of both copies, because the proof's
front end cannot elaborate it; and both copies' memories start with equal
contents.
