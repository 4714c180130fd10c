Packed bins over the current buffer after the clock tree
=========================================================

The final layout of flow variant eco2 (commit 56e000e) shows the north
centre of the core packed solid, and the worst setup paths of that run
(``u_cur_buffer.current_pixels`` to ``u_blend.weight2``) start there. The
south of the central column, between banks 0 and 1, holds almost no cells.

Cell area was summed in 60 um bins of the placed, clock tree and final
databases, with each bin's area split by instance name (fillers, taps and
antenna cells left out). At placement no bin is above 68% and the densest
bins hold the current buffer's registers. After the clock tree the
densest bins reach the full bin area:

.. code-block:: text

   bin x 1800-1860 y 1140-1200 density 1.07  {clock 43} {u_cur_buffer 26} {other 19} {u_stream_ref 8}
   bin x 1020-1080 y 1140-1200 density 1.02  {clock 58} {u_cur_buffer 29} {other 11} {hold 2}
   bin x 1620-1680 y 1140-1200 density 1.02  {clock 59} {u_cur_buffer 23} {other 14} {u_blend 2}

Clock tree cells make up 35% to 60% of the area in those bins. The current
buffer has 48 gated beat clocks of 64 registers each, and the tree builder
gives each gate a subtree of its own. Left to choose, it built every
stage from ``sg13g2_buf_16``: 3,342 cells of 144,147 um2, 13% of the
cell area. Legalization then pushed the current buffer's logic and the
blend unit's inputs apart, which lengthens the wires of the paths that
start there. The empty south of the central column does not lengthen
them, because nothing there is connected to the north ports or the
current buffer.

Fix
---

The tree builder is given ``sg13g2_buf_4`` for the leaves, ``sg13g2_buf_4``
and ``sg13g2_buf_8`` for the tree and ``sg13g2_buf_16`` at the root only
(``CTS_ARGS`` in ``flow/config.mk``). The placement density target stays
at 0.60, because the packing comes from cells added after placement. The
trial ran the tree step alone on the placed database of commit 193e927
(flow variant ctsA) and took it through global route. Figures are from
the placement estimate with the platform's parasitics.

.. list-table::
   :header-rows: 1

   * - Tree step
     - Clock cells
     - Clock cell area
     - Densest bin
     - Bins over 90%
     - Mean clk arrival
     - Setup WNS
   * - ``sg13g2_buf_16`` (eco2's flow)
     - 3,342
     - 144,147 um2
     - 107%
     - 29
     - 2.701 ns
     - +0.04 ns
   * - ``sg13g2_buf_4`` and ``_8`` (ctsA)
     - 3,345
     - 78,874 um2
     - 99%
     - 3
     - 2.771 ns
     - +0.16 ns

Global route of ctsA ended with no overflow. The setup path of the
current pixels is also split by the blend unit's new lane stage, so the
next whole run judges both changes together. Skew, insertion and the
stream port window of the smaller tree were not measured on a routed
layout in this trial.
