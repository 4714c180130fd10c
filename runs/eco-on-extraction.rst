Routed ECO closed on sign-off's extraction
==========================================

The routed ECO of ``runs/routed-eco.rst`` (flow variant eco2) read its
repaired layout at +0.009 ns, and sign-off then read -0.209 ns on the same
layout. Its rerouted nets carried no parasitics inside the ECO, and its
extraction came from another run. The ECO is now a stage that
``make signoff`` runs by itself (``make eco``, ``flow/eco_rounds.sh``).
Each round extracts the layout with the sign-off command
(``signoff run --only parasitics,slack,electrical``) and stops when all
three pass. Otherwise ``flow/eco.tcl`` repairs the layout against
global-route estimates with the fitted layer parasitics
(``runs/parasitics-correlation.rst``), reroutes the changed nets, and the
next round extracts and judges the result again. The stage fails if the
last extraction still misses.

Trials
------

Two trials ran on the eco2 layout of commit 56e000e before the stage was
used from a clean build:

- ecotest (commit 506bccd) repaired against the sign-off extraction
  itself. The repaired nets had no parasitics, so the ECO read them as
  met, and after one round the next extraction read -0.209 ns again.
  That showed that the rounds judge the repaired layout on a new
  extraction, and that the repair must not read the extraction.
- ecotest2 (commit d6f6ad3) repaired against global-route estimates after
  ``global_route -start_incremental``. One round gave setup +0.021 ns and
  hold +0.042 ns on sign-off's extraction, and the four vector memory
  ``A_BIST_ADDR`` slews were gone. Two ``B_DIN[13]`` pins stayed over in
  slew (0.639 ns against 0.595 ns). ``repair_design`` then got a slew
  margin of 30% and a capacitance margin of 40%, the flow's own.

Runs of the stage from an empty build
-------------------------------------

The first run from an empty build (commit 32e39f4, restarted at 86e09db)
was ended by a restart of the machine during round 1's extraction. Its
round 0 read setup +0.004 ns and hold +0.013 ns, and electrical failed on
the BIST enable broadcast::

   fail slew/func/slow_1p08V_125C: 14 pins over; worst
        u_window.g_bank[1].u_collar.macro_bist_en$_DFF_P_/D 5.104 ns (at most 2.507)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst
        u_bist.bist_enable$_DFFE_PN0P_/Q 801.6 fF (at most 300)
   fail fanout/shift/slow_1p08V_125C: 1 pins over; worst u_bist.bist_enable$_DFFE_PN0P_/Q 13 (at most 8)

The functional constraints hold ``bist_enable`` at 0, and ``repair_design``
skips a constant net, so nothing had buffered it since the BIST collar
registers were kept at every memory. The ECO now releases the case
analysis of the BIST enable and test mode around its ``repair_design``.

The second run from an empty build (commit b04b10c) met slack in round 1
and failed electrical on one port only::

   eco_rounds: round 1: parasitics=pass slack=pass electrical=fail
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
   figures: period_ns=7.5 setup_slack_ns=0.02384 hold_slack_ns=0.021109

Round 0 had the same miss. The scan stitch connects the ``scan_in``
ports after the flow's port buffering, and hold repair had put delay
cells on seven of the eight heads. The stitch now puts a buffer beside
each ``scan_in`` port (``flow/scan_stitch.tcl``), and the ECO holds the
port cells through its repair. That run's round 2 also stopped, because
the flow's ``do-6_final.sdc`` target copies ``5_route.sdc``, which an ECO
variant has not got. The stage now copies the ECO's own constraints.

The round 1 layout of that run was then judged by the whole sign-off
command on 4 threads (commit 0056457). 28 checks passed, rtl, clocks,
DRC, LVS and gatesim among them, electrical failed only on ``scan_in[5]``
and record was open. Its figures were recorded into ``runs/signoff.csv``
with ``--record`` as a first reference. The own clock check read 146 of
881 stream port registers below 2.4 ns on that layout
(``runs/stream-window.rst``). The stage then ran whole from an empty build
in ``runs/clean-signoff.rst``, where round 1 met on the first try.

.. list-table::
   :header-rows: 1

   * - Run
     - Round
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - eco2 (routed-eco.rst)
     - by hand
     - -0.209
     - +0.043
     - 4 BIST address slews
   * - ecotest2
     - 1
     - +0.021
     - +0.042
     - 2 ``B_DIN[13]`` slews
   * - b04b10c
     - 0
     - +0.004
     - +0.013
     - BIST enable, ``scan_in[5]``
   * - b04b10c
     - 1
     - +0.024
     - +0.021
     - ``scan_in[5]``
   * - 1c4ef15 (clean-signoff.rst)
     - 0
     - +0.098
     - +0.055
     - BIST enable
   * - 1c4ef15 (clean-signoff.rst)
     - 1
     - +0.099
     - +0.054
     - pass
