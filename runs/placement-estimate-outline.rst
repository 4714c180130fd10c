Placement on the estimated outline
==================================

The full design at ``BLEND_LANES`` = 2 was taken through synthesis,
floorplan, scan replacement, power grid, global and detailed placement on
the plan's estimated core of 2,110.56 by 1,319.22 um (1.600:1), on 8
threads (commit 8de3a13, ``make place timing``).

.. image:: placement-estimate-outline.png
   :width: 100%

The banks stand in the west and east columns with their pins across the
two channels, the vector memory row sits above the west column, and the
logic fills the north band and the central column. Channel AB is lightly
used, and the bands beside the lowest banks are thin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - -0.245 ns (limit for this stage -0.375 ns)
   * - Setup TNS, slow corner
     - -14.495 ns
   * - Setup WNS, fast corner
     - +2.316 ns
   * - Hold WNS, slow and fast corner
     - -0.418 and -0.176 ns, not repaired before the clock tree
   * - Cell area
     - 914,042 um2, of which 57,464 um2 placement buffers
   * - Utilization with macros
     - 61.5% of the core (target 54%)
   * - Scan flip-flops
     - 8,043 (54 plain flip-flops stay in the TAP)
   * - signoff --early
     - PARTIAL with sdc 49/49, constrained 40/40, exceptions 3/3

The worst paths end in the decision unit's compare at E6
(``u_decision.best_sad``, -0.25 ns, from ``u_match.sad_row``) and in the
sequencer's address records (``u_sequencer.tag_issue``, -0.23 ns).
These are the cost add and compare of the decision loop, as expected.
An earlier run with four lanes gave -0.247 ns and -2.33 ns TNS, ending in
the blend weight lookup, which two lanes removed from the top of the list.

What was not checked
--------------------

Chains are not stitched, no lockup latches exist yet, and the scan ports
are not connected. The clock tree, routing and IR drop are not run. The
utilization miss stands in ``signoff/pending`` until the outline is sized
at RTL freeze. The electrical report lists five bank read data pins
(``A_DOUT``) loaded with 0.07 pF against the macro's 0.06 pF, and six
``B_BIST_DIN`` pins of bank 5 at the 0.60 ns slew limit, each missing by
less than 0.01. The repair after the clock tree has to clear them.
