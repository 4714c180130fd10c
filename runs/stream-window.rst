Stream port registers lifted into the insertion window
======================================================

The stream port registers must see clk between 2.4 and 3.0 ns at the slow
corner, the chips' common insertion target. The tree step aims the mean
of all clk sinks at 2.78 ns on the placement estimate, and no routed
layout met the window with that alone:

.. list-table::
   :header-rows: 1

   * - Layout
     - Port registers below 2.4 ns (func)
     - Earliest (ns)
     - clk skew, slow (ns)
   * - eco2 (56e000e)
     - 1 of 883
     - 2.352
     - 0.389
   * - b04b10c round 1 (trial)
     - 146 of 881
     - 2.239
     - 0.500
   * - clean run (1c4ef15)
     - 3 of 881
     - 2.323
     - 0.387

The port registers sit at the early end of the tree, near the clk pin on
the north edge, and the estimate reads them late by about 0.25 ns there.
On the trial layout the earliest, ``u_stream_cur.core_data[37]``, was
estimated at 2.486 ns at the tree step and arrived at 2.239 ns routed
(``u_stream_ref.core_data[47]`` 2.525 against 2.263,
``u_stream_ref.skid_valid`` 2.533 against 2.283). Lifting the whole tree
by the 0.16 ns that the earliest needs would take the latest sinks to
within 0.06 ns of the 3.0 ns limit.

Fix
---

``flow/clock_tree.tcl`` now finds the registers on stream port paths in
every mode (the functional case analysis of test_mode and the BIST enable
released for the search), and gives the port registers below 2.72 ns on
each leaf net a stage of their own. A stage whose earliest register is
still below the floor is made longer, from sg13g2_buf_2 through the three
delay cells, in up to four passes. The other sinks on each leaf keep their
arrival.

Trial
-----

The trial (flow variant swin) ran the new tree step on the placed
database of commit b04b10c, the layout with 146 registers below the
window, then global route, detailed route and finish on 6 threads. It had
no ECO. ::

   clock_tree: pass 0, 1326 stream port registers below 2.72 ns
   clock_tree: pass 3, 0 stream port registers below 2.72 ns
   clock_tree: 1326 stream port registers lifted on 266 leaves, 0 still below 2.72 ns, clk mean 2.752 ns

The clock check on the routed layout passed in every mode at both
corners::

   func  slow  clk  8191  2.126  2.893  2.755  0.517  0.767   881  2.447  2.621 pass
   shift slow  clk  8191  2.126  2.893  2.755  0.517  0.767  1578  2.447  2.634 pass

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - b04b10c round 1
     - swin trial
   * - Port registers, func (ns)
     - 2.239 to 2.516
     - 2.447 to 2.621
   * - Port registers, shift and capture (ns)
     - 2.239 to 2.633
     - 2.447 to 2.634
   * - clk insertion (ns)
     - 2.739
     - 2.755
   * - clk skew (ns)
     - 0.500
     - 0.517

The 266 stages added 1.4% of cell area in the tree step's hold repair
(1,553 hold buffers against 1,476), and the setup repair after global
route ended at +0.050 ns on the estimate. Sign-off's slack, clock slew
and electrical checks were not run on the trial, and the change has not
been through a clean run. The trial's placement predates the scan input
buffers, so the clean run's figures will differ.
