Samarinda-MAR release notes
===========================

Release 1.0
-----------

Release 1.0 of Samarinda-MAR is the flat hard block ``smar`` in IHP
SG13G2: the motion-compensated noise reducer between the video decoder and
the deinterlacer, with eight window banks and three vector memories, full
scan, March C- memory BIST and an IEEE 1149.1 TAP. The outline is
2,268.0 um by 1,417.5 um. A release is the hand-off of one layout whose
whole sign-off run with ``--release`` ended in SIGNOFF PASS.

Contents
~~~~~~~~

The hand-off folder holds the views below, all from that one layout and
its sign-off run, and a ``MANIFEST`` that names the layout, the run, its
verdict, the commit and the checksum of every file. The Samarinda-MAR
integration guide, section Hand-off views, describes each file and how it
was read back.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``smar.gds``
   * - Abstract and pin table
     - ``smar.lef``, ``smar_pins.csv``
   * - Netlists
     - ``smar.v``, ``smar_pg.v``
   * - Parasitics
     - ``smar_slow_1p08V_125C.spef``, ``smar_typ_1p20V_25C.spef``,
       ``smar_fast_1p32V_m40C.spef``
   * - Constraints and timing models, for func, shift, capture, bist and
       tap at slow_1p08V_125C and fast_1p32V_m40C
     - ``smar_MODE_CORNER.sdc``, ``smar_MODE_CORNER.lib``
   * - Chain order
     - ``smar_scan_chains.csv``
   * - TAP table
     - ``smar_tap.txt``

The documents that go with it are the Samarinda-MAR specification, the
Samarinda-MAR interface and the Samarinda-MAR integration guide.

How it was made
~~~~~~~~~~~~~~~

The RTL is frozen as of commit 65e0f7e. OpenROAD-flow-scripts synthesises
it, places it on the frozen outline, stitches the eight chains by
placement, builds the clock trees to the common insertion target and
routes it. A timing ECO then repairs the routed layout against the
sign-off command's own extraction of each corner. ``make signoff`` runs
the flow, the ECO, the sign-off command (``signoff run signoff/smar.toml``)
and the project's own checks of what that command does not measure: the
floorplan, the chain structure, a shift through every chain on the final
netlist, a four-state reset simulation, the clock insertion window and the
IR drop at 1.25 times the larger of workload and March power.

For a release the sign-off command runs with ``--release``, under which
nothing may stay open: every check must pass, and no row of
``signoff/pending`` excuses a miss. ``make handoff`` then writes the views
from that layout and run, refuses a run that did not read this very GDS
and database, and reads every view back with the tool that consumes it.

Figures for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the trial hand-off of the eco2 layout (the
routed ECO of the run record Routed timing ECO) and from the whole
sign-off run and own checks on that layout. That sign-off run ended in
SIGNOFF FAIL, so they describe a trial and not this release. The later
clean run of the run record Whole sign-off from an empty build met setup
(+0.099 ns), hold (+0.054 ns) and every electrical limit and matched the
final netlist to the RTL, but its hand-off stopped at the chain walk on
the scan flip-flop that its ECO had sized up, so no views were written
from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - eco2 trial
     - Source
   * - Outline
     - fixed at RTL freeze
     - 2,268.0 x 1,417.5 um
     - sign-off
   * - Pins
     -
     - 268 north on Metal4, 99 west on Metal3, 41 VDD and 42 VSS
       TopMetal1 straps
     - hand-off abstract
   * - Cells, macros
     -
     - 53,456 placed cells, 11 macros, 62.0% of the core
     - sign-off
   * - Setup slack, slow corner
     - not negative
     - -0.209 ns in func, bist and tap (4 endpoints)
     - sign-off, equal in the hand-off read-back
   * - Hold slack
     - not negative
     - +0.043 ns worst (fast corner)
     - sign-off, equal in the hand-off read-back
   * - clk insertion, slow
     - at most 3.0 ns
     - 2.610 ns
     - clock check
   * - clk skew, slow
     - within 0.6 ns
     - 0.389 ns
     - clock check
   * - Stream port registers, slow
     - 2.4 to 3.0 ns
     - 2.352 to 2.554 ns, one register below
     - clock check
   * - Static IR drop
     - at most 2% a rail
     - 1.204% (VDD, fast corner, 146.1 mW)
     - IR check
   * - Power, workload, typical
     -
     - 84.6 mW
     - sign-off
   * - Scan chains
     - 8, within 2%
     - 1,005 to 1,006 flip-flops, 4 lockup latches
     - hand-off chain order

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These stand open after the clean run, each with its figure in
``signoff/pending`` or the project's README. A release needs the first
three closed. Setup, hold, every electrical limit and the match of the
final netlist to the RTL, open at the eco2 trial, are closed.

- Clock pin slew at the typical corner is 151.8 ps against 150 ps at four
  TAP flip-flops, whose tck leaf buffer stands 340 um from them.
- Three of 881 stream port registers arrive below the 2.4 ns window in
  func, bist and tap (from 2.323 ns), and six of 1,578 in shift and
  capture. The tree step now lifts them, so far shown on a trial layout
  only.
- The ECO sized one scan flip-flop to sg13g2_sdfrbpq_2, which the chain
  check, the shift and four-state simulations and the hand-off chain walk
  do not accept. The ECO now keeps the flow's dont-use list.
- The cell count is 25% over the planned 31,000.
- Two control mutants survive (98 and 99), argued but not proved to
  change no output.

The hand-off itself has these limits, which you must allow for.

- The abstract carries no antenna figures, so the chip's
  ``check_antennas`` does not see the block's side of its edge nets.
- The timing models have no derates and no input driving cell, and their
  arcs include the block's clock tree. They were not compared with flat
  timing of the chip.
- ``write_timing_model`` gives ``VDD`` and ``VSS`` as plain inputs. The
  hand-off script rewrites them as supply pins. Written after a timing
  report, a model kept the derated clock arrival (``cfg_ack`` 0.09 ns late
  at the slow corner), so each model is written first in its session.
- The flow's own ``6_final.v`` leaves out the 81 antenna diodes, which the
  parasitics name. The hand-off netlists are the sign-off run's, which
  keep them.
- The typical corner has parasitics but no constraints or model.
- ``write_sdc`` keeps no comments, so the written constraints give no
  reason for their exceptions. The reasons stand in the project's own
  constraints, one file a mode.
- The GDS holds no metal fill, and sign-off does not check density.
- The chain order is compared with the chain file that the scan shift
  simulation reads, and ``make handoff`` does not run that simulation
  again.
- No chip-level route has been tried against the abstract's pin
  clearances.
