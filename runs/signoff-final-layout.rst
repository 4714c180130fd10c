Sign-off on the final layout
============================

The fixes of the first whole run (``runs/first-signoff.rst``) went into
one flow from synthesis to GDS, with the setup repair margin raised from
0.05 ns to 0.4 ns because the first run's estimates read the worst paths
0.5 ns better than extraction. Detailed routing took 19 minutes and ended
with no violation. ``signoff run signoff/smar.toml --record`` then ran
whole in 39 minutes on 8 threads, and ``runs/signoff.csv`` holds its
figures.

::

   PASS  drc          3 of 3 items passed, 2344 s
   PASS  lvs          11 of 11 items passed, 773 s
   PASS  gatesim      22 of 22 items passed, 1074 s
   PASS  ir           2 of 2 items passed, 1190 s
   FAIL  slack        100 of 105 items passed, 1098 s
   FAIL  electrical   40 of 46 items passed, 1096 s
   FAIL  rtl          4 of 6 items passed, 1303 s
   SIGNOFF FAIL smar (not signed off): 26 passed; failed: rtl, slack, electrical

Every miss stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Same fixes, setup margin 0.05 ns
     - Final layout, setup margin 0.4 ns
   * - Setup WNS, slow, func (ns)
     - -17.842 (scan_in), -0.47 on logic
     - -0.458, 47 endpoints
     - -0.460, 22 endpoints, TNS -3.94
   * - Hold WNS (ns)
     - -0.282 (scan_in, shift)
     - -0.039 (fast, func)
     - -0.034 (slow, shift), one endpoint
   * - Capacitance pins over
     - 41
     - 0
     - 0
   * - Slew pins over, slow
     - 46
     - 2
     - 4
   * - Fanout over 8
     - 1
     - 0
     - 0
   * - Power (workload, typical)
     - 83.8 mW
     - not read
     - 84.9 mW
   * - Cell area
     - 1,042,286 um2
     - not read
     - 1,053,400 um2

The second column comes from a sign-off run that was stopped before its
DRC ended, on the flow of the same fixes with the old setup margin.

The project's own checks on the final layout: the floorplan check passes
at placement (design cells and macros 54.0% of the core) and on the final
database, the chain check finds 8,043 flip-flops in eight chains of 1005
to 1006 with 4 lockup latches, the scan shift simulation passes through
every chain (84 s) and the four-state simulation passes. The clock check
reads an insertion of 2.791 ns (limit 3.0 ns) and a skew of 0.622 ns
(limit 0.6 ns) at the slow corner in every mode, 1.338 ns and 0.315 ns at
the fast corner, and one of 883 stream port registers at 2.325 ns, below
the window of 2.4 ns to 3.0 ns. At the clock tree stage the same tree read
a skew of 0.347 ns, so routing moved the bank 7 clock pins late and the
gated current buffer branches early. The IR drop check ran on the first
routed layout only (worst 1.214%, VSS at the fast corner, against 2%); on
this layout its gate-level build stopped on a comment that Verilator read
as a pragma, and the run after the fix had not ended when this record was
written.

Not done: the ECO stage that repairs the last setup and hold misses on the
routed database, a buffer between each ``scan_out`` gate and its port, and
a clock tree that holds its skew through routing.
