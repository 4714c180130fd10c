Routed timing ECO
=================

The flow was run again from synthesis with three changes from the misses
of ``runs/signoff-final-layout.rst``. Each ``scan_out`` port is driven by
a buffer after its test_mode gate. The flow SDC keeps the hold check from
clk to tck, which the shift and capture modes time (the BIST status into
the TAP's synchronizer was 0.034 ns short). The routed layout then goes
through a timing ECO (``flow/eco.tcl``, ``make eco``) as a flow variant of
its own, and the sign-off configuration judges that variant.

The new routed layout (variant ``base``) was judged by
``signoff run --only parasitics,slack,clocks,electrical``. Setup missed on
12 endpoints, all into the blend unit's weight registers, and one hold
path missed by less than a picosecond at the fast corner::

   fail setup/func/slow_1p08V_125C: -0.3159 ns, u_cur_buffer.current_pixels[3]
        to u_blend.weight2[0][1]; 12 of 17191 endpoints miss, by 1.493 ns in all
   fail hold/func/fast_1p32V_m40C: -0.000742 ns, u_blend.g_row[6].stored[116]
        to u_match.comp_pixels[87] (SCD)

The port buffer and shift-mode hold misses were gone. The flow's own
extraction read the same setup paths at +0.028 ns, so the ECO reads the
sign-off command's extraction of each corner instead. With it, the ECO's
first timing report equalled sign-off's to the picosecond (-0.316 ns,
TNS -1.493 ns).

A first ECO also lifted early clk leaves with delay cells, to keep skew
under 0.6 ns after routing. It added 809 stages and failed. A delay cell
that drives a whole leaf wire was read about 0.3 ns faster in the ECO,
where its new output net had no parasitics, than after routing. The clock
check then read an insertion of 3.014 ns and a skew of 0.691 ns, and
sign-off read hold misses up to 0.094 ns, so that run was stopped before
it ended. The new layout's skew was 0.390 ns without any stage, so the ECO
now lifts only leaves more than 0.45 ns early or with a stream port
register below 2.55 ns late, with buffers only. On this layout it found
none.

The ECO that stands repaired setup to +0.009 ns and hold to +0.050 ns at
the fast corner (its own reading), rerouted 342 nets and ended with no
routing violation and no antenna violation. Sign-off then read setup at
-0.209 ns on 4 endpoints of the same blend weight paths, because the
rerouted nets carried estimated parasitics in the ECO. Hold is met in
every mode at every corner. The whole run ended in SIGNOFF FAIL with 26
checks passed, DRC and LVS among them, and slack and electrical failed::

   fail setup/func/slow_1p08V_125C: -0.20938 ns, u_cur_buffer.current_pixels[7]
        to u_blend.weight2[0][1]; 4 of 17191 endpoints miss, by 0.6208 ns in all
   fail slew/func/slow_1p08V_125C: 4 pins over; worst
        u_candidate.u_prev0_sram.u_macro/A_BIST_ADDR[7] 0.7233 ns (at most 0.5952)
   SIGNOFF FAIL smar (not signed off): 26 passed; failed: slack, electrical; open: rtl

The own checks on the ECO's layout: the chain check, the scan shift
simulation (86 s), the four-state simulation, the floorplan check and the
IR drop check (1.204% worst, VDD at the fast corner) pass. The clock check
fails only on the stream window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, before the ECO
     - First ECO, delay cells on clk leaves
     - ECO with sign-off parasitics
   * - Setup WNS, slow (ns)
     - -0.316, 12 endpoints
     - -0.357, 12 endpoints
     - -0.209, 4 endpoints, TNS -0.621
   * - Hold WNS (ns)
     - -0.0007 (fast, every mode)
     - -0.094 (slow), -0.064 (fast)
     - met (+0.043 worst)
   * - Slew pins over, slow
     - 4
     - not read
     - 4
   * - clk insertion, slow (ns)
     - 2.601
     - 3.014
     - 2.610
   * - clk skew, slow (ns)
     - 0.390
     - 0.691
     - 0.389
   * - Stream port registers below 2.4 ns (func)
     - 1 of 883 (2.343 ns)
     - 1 of 883
     - 1 of 883 (2.352 ns)

The first column comes from the timing-only sign-off run and the clock
check on the flow's final layout, the second from the clock check and a
whole sign-off run that was stopped after its timing, and the third from
the whole sign-off run recorded in ``runs/signoff.csv`` (run with
``-D results=`` naming the ECO's results) and the clock check on the ECO's
layout.

Not fixed: the four BIST address pins of the vector memories over the slew
limit, which the ECO's ``repair_design`` leaves as they are, and the
stream port registers below the insertion window, which the ECO's lift did
not reach (the cause was not found).

The ECO of this record was run by hand as the flow variant ``eco2``, with
the two parasitics files taken from the timing-only sign-off run of the
flow's layout. ``make eco`` runs the same script as the variant ``eco``
and takes the files from ``signoff run --only parasitics``; that target
was not run end to end in this form.
