Frozen outline, clock tree and global route
===========================================

The first run at the frozen outline (die 2,268.0 um by 1,417.5 um) took
the design through placement, the clock tree and global routing
(``make grt``). Four problems were found and fixed on the way.

Tie cells
---------

Synthesis ties the reset pin of each of the 7,582 flip-flops without a
reset high, and the flow's floorplan step gave every such pin a tie cell of
its own. ``flow/tie_cells.tcl`` now merges the ties after global placement,
up to eight loads a tie within a 40 um square.

::

   tie_cells: sg13g2_tiehi, 1455 of 7582 kept
   tie_cells: sg13g2_tielo, 216 of 1056 kept

This saves about 50,000 um2. The scan-replaced cells without the
placement buffers then take 806,174 um2, which with the macros fills
54.0% of the new core (``scripts/check_floorplan.tcl``).

Channel congestion
------------------

The first global route ended with 367 overflows. Of the 350 congested
gcells, 292 had no capacity at all and lay over banks 4 and 6 and in the
west channel between them (x = 400 um to 720 um, y = 400 um to 720 um).
The picture of the placement showed that channel packed with cells, while
the other channels were nearly empty. The wires of that logic had to leave
the channel through its mouth into the central column, and the rest went
across the banks, where only Metal5 runs and only horizontally.

The floorplan now holds the four channel halves to 40% of cells during
global placement. The detailed placer reads a partial blockage as a full
one and failed on 215 buffers in the channels (DPL-0036), so
``flow/detail_place.tcl`` removes the limits before detailed placement.
Global routing then ended with no overflow.

A Metal3 adjustment of 0.2 inside the channels, in place of 0.5, was tried
as well. It moved the congestion to the mouth of the east channel between
banks 5 and 7, where the adjustment ended (60 overflows at x = 1,541 um),
and was dropped.

Clock tree
----------

The tree builder needs ``CTS_CLUSTER_SIZE`` 8 and ``CTS_BUF_DISTANCE``
100 um to keep every net within the Liberty fanout limit. It gave clk a
mean arrival of 2.43 ns at the slow corner, cfg_clk 0.48 ns and tck
0.79 ns. ``flow/clock_tree.tcl`` adds delay stages at each root until the
mean lies within 0.1 ns of the common insertion target of 2.7 ns, then
reads the constraints again so that the port budgets count from the built
trees, and repairs setup and hold.

::

   clock_tree: clk mean arrival 2.733 ns at the slow corner after 1 delay stages
   clock_tree: cfg_clk mean arrival 2.703 ns at the slow corner after 4 delay stages
   clock_tree: tck mean arrival 2.659 ns at the slow corner after 3 delay stages

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - Setup WNS, slow corner, func (ns)
     - not read
     - +0.054 after repair
     - +0.020 after repair
   * - Hold buffers added
     - none
     - 1,194
     - 684
   * - Antenna violations
     - -
     - -
     - 0
   * - Overflow
     - -
     - -
     - 367 before the channel limits, 0 after

Slacks after the tree come from placement parasitics, and those at global
route from its own estimate, so both are estimates. The repair aims at
0.05 ns of setup and 0.08 ns of hold margin, and one endpoint
(``u_sequencer.out_blocks[14]``) stayed inside the setup margin at
+0.020 ns. Sign-off timing needs the routed and extracted layout.
