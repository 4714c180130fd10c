Whole sign-off from an empty build
==================================

``make signoff`` ran from a fresh clone with an empty build folder, started
at commit 1c4ef15 on 8 threads. Before its sign-off step began, the clone
was brought to commit 7c91c25, which changes only ``runs/signoff.csv``,
``signoff/pending`` and documents, none of them an input of the flow or
the ECO. The flow took 65 minutes to the final layout, the ECO 25
minutes, the sign-off command 48 minutes and the own checks about 15.

The flow carried every change of issue 8: the blend unit's fourth lane
stage, the RTL without duplicate or constant registers, the synthesis
settings that keep register names, the fitted layer parasitics and a
setup margin of 0.15 ns, the sg13g2_buf_4 and _8 clock tree, a buffer at
each scan input, and the ECO that closes on sign-off's extraction
(``runs/eco-on-extraction.rst``).

Results
-------

The ECO met slack and electrical on sign-off's extraction after one
round::

   eco_rounds: round 0: parasitics=pass slack=pass electrical=fail
   eco: after timing repair, slow corner: setup WNS 0.052 ns, TNS 0.000 ns, hold WNS 0.202 ns
   eco: 44 nets to route again
   eco_rounds: round 1: parasitics=pass slack=pass electrical=pass
   figures: period_ns=7.5 setup_slack_ns=0.099176 hold_slack_ns=0.053944

The sign-off command then passed 28 checks, DRC, LVS, antenna, rtl,
gatesim and mutants among them, and failed two::

   FAIL  clocks       50 of 55 items passed, 1604 s
         fail slew/func/typ_1p20V_25C: 151.77 ps (at most 150), u_tap.fail_q[2]$_DFFE_PN0P_/CLK; 4 of 8277 pins over
   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 639, recorded as 645 (within 0.02)
   SIGNOFF FAIL smar (not signed off): 28 passed; failed: clocks, record

The final netlist now matches the RTL (rtl, 7 of 7, with 9 of 27,688
compare points on 20,000 random cycles and not proved), which closes
section 4 of issue 8.

Misses and their causes
-----------------------

- Clock slew. One tck leaf buffer (``clkbuf_3_2_0_tck``, sg13g2_buf_8)
  stands at (331, 917) um, and its five TAP flip-flops at (185 to 250,
  577 to 607) um. The routed leaf wire carries 0.153 pF, so four of them
  see 151.8 ps at the typical corner. The placement estimate at the tree
  step read 0.130 ns there at the slow corner, below 64 current buffer
  pins, so a slew threshold on the estimate cannot single it out. The tree
  step needs a rule on the distance from a leaf driver to its sinks.
- Record. The crossing exceptions cover 6 fewer endpoints than on the
  trial layout that was recorded, most likely because the chain order,
  which follows placement, changed with the scan input buffers. The
  figures were recorded again from this layout with ``--record``.
- Own checks. The ECO's repair sized ``u_match.sad_group[0]`` up to
  sg13g2_sdfrbpq_2, because the ECO did not set the flow's dont-use list.
  The chain check then read chain 3 as broken there and 477 flip-flops as
  in no chain, the shift simulation refused the netlist and the four-state
  simulation had no model of the cell. ``flow/eco.tcl`` now sets the
  dont-use list. The floorplan check after placement failed on the same
  cell.
- The IR check passed (0.961% worst, VDD at the fast corner at 1.25
  times the workload, 124.3 mW) and the March test fault runs passed on
  RTL and on the final netlist. The clock check failed on the stream
  window alone.
- Stream window. The clock check read 3 of 881 stream port registers in
  func, bist and tap below 2.4 ns (from 2.323 ns) and 6 of 1,578 in shift
  and capture (from 2.306 ns). See ``runs/stream-window.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2 (56e000e)
     - This run
   * - Setup slack, slow (ns)
     - -0.209
     - +0.099
   * - Hold slack, fast (ns)
     - +0.043
     - +0.054
   * - Electrical
     - 4 BIST address slews
     - pass
   * - Final netlist against RTL
     - 541 registers differ
     - pass
   * - Cell area (um2)
     - 1,053,900
     - 995,360
   * - Power, workload, typical (mW)
     - 84.6
     - 70.9
   * - clk insertion and skew, slow (ns)
     - 2.610, 0.389
     - 2.682, 0.387
   * - Stream port registers below 2.4 ns, func
     - 1 of 883
     - 3 of 881
