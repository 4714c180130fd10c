Trial hand-off of the 1.1 layout
================================

The hand-off of release 1.1 adds antenna figures to the abstract, derated
timing models, the spare table and a trial top. ``make handoff
HANDOFF=build/handoff-trial HANDOFF_VERDICTS="PASS FAIL"`` ran it on the
1.1 layout and its sign-off run at 89e2385 (run record MC_OFF ECO on the
1.0 layout). That run's verdict was FAIL on the faults check's script
alone, so the trial had to accept FAIL, and its views are a trial, not a
release. Its manifest step first failed on a file of no known kind,
``smar_spares.csv``, and passed once ``scripts/handoff_manifest.py`` knew
the spare table (31 files).

- All 30 read-back readers passed, among them the antenna figures of all
  367 signal pins against the database and the chain order, 1,028 to
  1,031 flip-flops, against the shift simulation's with the 100 spare
  flip-flops left out as the spare table lists them.
- The trial top (a die of 2,388.96 um by 1,538.46 um with the block at
  60.48 um from each edge) routed all 367 nets on Metal2 to Metal5 with 0
  router violations and 757 vias. ``check_antennas`` with the block's
  figures found 26 nets over the ratio, and 0 after 26 diodes. The kit's
  DRC deck found 0 markers in the band around the block.
- At the slow corner all 82 timed port paths agree between the models and
  the netlist with its parasitics within 2% or 10 ps, and 3 are
  unconstrained in both (``scan_out`` in func, bist and tap). The tightest
  is ``scan_in[5]`` in shift and capture, 19.5 ps apart against a
  tolerance of 19.6 ps, which is mostly the model's clock-side insertion.

Not covered: hold through the models (the clock-to-output arcs hold only
the late delay, 0.31 to 0.37 ns optimistic on the 1.0 views), the fast
corner at the trial top, supplies and TopMetal2 at the trial top, and the
kit deck inside the block beyond 3 um of its edge.
