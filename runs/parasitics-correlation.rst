Parasitics correlation on the routed ECO layout
==============================================

The flow's estimates read the worst setup paths 0.3 to 0.5 ns better than
sign-off's extraction. This run measures why on one layout, the routed
ECO database of flow variant ``eco2`` at commit 56e000e (``6_final.odb``),
and derives the layer parasitics in ``flow/layer_rc.tcl`` from it. Every
figure below comes from ``scripts/rc_correlation.tcl`` on that database,
in func mode with the flow's constraints (``SMAR_FLOW`` set), one corner a
session, on 2 threads.

The same 20 worst setup endpoints at the slow corner, and the 20 worst hold
endpoints at the fast corner, were taken from sign-off's parasitics and
timed five more ways: with the flow's own extraction (``6_final.spef``),
with placement estimates and with global-route estimates, each with the
platform's ``setRC.tcl`` and with the fitted figures. The global route is a
fresh one on the final placement with ``flow/fastroute.tcl``. Endpoints
started by ``scan_en`` are left out, because only the flow's constraints
leave that port free. Sign-off's own parasitics reproduce its report
(setup -0.209 ns, hold +0.043 ns).

Cause
-----

Sign-off extracts the layout once at nominal, with the OpenRCX rules that
the flow also uses, and scales every capacitance by 1.12 for the slow
corner and by 0.88 for the fast one. Its slow and fast files differ from
the flow's ``6_final.spef`` only in the ``*C_UNIT`` line. Resistance is not
scaled. The flow's own extraction therefore reads the slow paths with 11%
less capacitance, which on these wire-heavy paths is worth 0.31 ns on
average.

The platform's layer figures are within 3% of sign-off's slow capacitance
on Metal2 to Metal4, but give Metal5 0.0857 fF/um against 0.198 fF/um
extracted. The nets of the 20 worst paths run 46% of their 39.7 mm on
Metal5 (two nets of 826 and 791 um on the worst path alone), so the
global-route estimate put 5.60 pF on them where sign-off has 7.55 pF. Its
vias have 2 ohm against the 20 ohm per cut of the technology LEF, which
sign-off also uses. A one-line change from each end isolates the two
causes, both on global-route estimates at the slow corner:

.. list-table::
   :header-rows: 1

   * - Layer figures
     - Worst path less sign-off (ns)
     - Mean of 20 (ns)
   * - Platform ``setRC.tcl``
     - +0.331
     - +0.486
   * - Platform, Metal5 capacitance set to the fitted 0.198 fF/um
     - -0.044
     - -0.044
   * - Fitted, vias at the platform's 2 ohm
     - -0.021
     - +0.030
   * - Fitted, capacitance at nominal (no 1.12)
     - +0.278
     - +0.310
   * - Fitted (``flow/layer_rc.tcl``)
     - -0.056
     - -0.002

The Metal5 capacitance explains almost all of the platform's error, the via
resistance about 0.03 ns. The three variants were one-line edits of the
two files, kept in the build folder only.

The ECO's own reading of +0.009 ns against sign-off's -0.209 ns has a
further cause. The nets that its repair created had no parasitics at all::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   eco: after timing repair, slow corner: setup WNS 0.009 ns, TNS 0.000 ns, hold WNS 0.142 ns

Fix
---

A least-squares fit of sign-off's slow totals for each net to the routed
length on each layer from the database (and the via count for resistance)
gives the figures below. The fit covers 50,487 signal nets (513.7 pF) and
explains 508 pF of them. Clock nets, fitted apart, differ mainly on Metal2,
which set_layer_rc cannot tell apart. ::

   rc_correlation: fit to 53620 nets of sign-off's slow SPEF (C_UNIT 1.12 PF)
   rc_correlation: signal nets, 50487, 513.7 pF
     Metal5   0.4401 ohm/um, 0.1984 fF/um slow, 0.1772 fF/um nominal
     via      20.04 ohm
   rc_correlation: set_wire_rc -signal, 52152 nets: 1.2749 ohm/um, 0.1932 fF/um slow, 0.1725 fF/um nominal, routed/Steiner length 1.046

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted (ohm/um)
     - Fitted, slow (fF/um)
     - Fitted, clock nets, slow (fF/um)
     - Platform (ohm/um)
     - Platform (fF/um)
   * - Metal2
     - 0.441
     - 0.173
     - 0.140
     - 2.535
     - 0.169
   * - Metal3
     - 0.441
     - 0.178
     - 0.192
     - 1.543
     - 0.183
   * - Metal4
     - 0.433
     - 0.167
     - 0.179
     - 0.631
     - 0.166
   * - Metal5
     - 0.440
     - 0.198
     - 0.204
     - 0.684
     - 0.086
   * - Via1 to Via4
     - 20.0 ohm
     -
     -
     - 2.0 ohm
     -

``flow/layer_rc.tcl`` holds the nominal capacitance (slow divided by 1.12)
and applies 1.12 and 0.88 to corners named ``slow`` and ``fast``, as
sign-off does. The placement estimate uses one wire figure. It is fitted to
the estimate's own Steiner length, which is 4.6% shorter than the routed
length, after one 20 ohm via for each pin is taken out, because the
estimate adds that via itself. The estimate gives ``set_wire_rc -clock``
only to clock nets that reach no register clock pin, so the 1,468 trunk
nets are fitted for it (1.303 ohm/um, 0.198 fF/um slow) and the leaf nets
go with the signal nets. Metal1 carries no routing and keeps the
platform's figures.

You select the file in ``flow/config.mk`` with ``LAYER_PARASITICS_FILE``,
which the flow's ``load_design`` reads in place of the platform's
``setRC.tcl``. The ``SET_RC_TCL`` variable is listed by the flow but no
script of this installation reads it. The detailed placement step sources
the platform's file again after its pre-step hook, so only that step's own
closing estimate keeps the platform's figures. No repair runs there.

Results
-------

Slack of the 20 worst setup endpoints at the slow corner (ns), before
(platform) and after (fitted) for each estimate, and sign-off's:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global route, before
     - Global route, after
     - Placement, before
     - Placement, after
     - Sign-off
   * - ``u_blend.weight2[0][1]/D``
     - 0.122
     - -0.266
     - 0.148
     - -0.075
     - -0.209
   * - ``u_blend.weight2[0][0]/D``
     - 0.160
     - -0.224
     - 0.265
     - 0.046
     - -0.159
   * - ``u_blend.weight2[0][3]/D``
     - 0.095
     - -0.227
     - 0.260
     - 0.052
     - -0.144
   * - ``u_blend.weight2[0][2]/D``
     - 0.183
     - -0.194
     - 0.225
     - 0.002
     - -0.108
   * - ``u_blend.weight2[0][4]/D``
     - 0.055
     - -0.162
     - 0.322
     - 0.088
     - 0.007
   * - ``u_cur_buffer.current_pixels[23]/D``
     - 0.728
     - 0.071
     - 0.459
     - 0.045
     - 0.057
   * - ``u_cur_buffer.current_pixels[22]/D``
     - 0.798
     - 0.158
     - 0.636
     - 0.310
     - 0.066
   * - ``u_cur_buffer.current_pixels[24]/D``
     - 0.738
     - 0.310
     - 0.665
     - 0.285
     - 0.181
   * - ``u_cur_buffer.current_pixels[30]/D``
     - 0.795
     - 0.069
     - 0.563
     - 0.206
     - 0.204
   * - ``u_cur_buffer.current_luma[19]/D``
     - 1.260
     - 0.266
     - 0.782
     - 0.360
     - 0.248
   * - ``u_cur_buffer.current_luma[51]/D``
     - 1.171
     - 0.238
     - 0.827
     - 0.410
     - 0.263
   * - ``u_cur_buffer.current_luma[43]/D``
     - 1.087
     - 0.116
     - 0.620
     - 0.164
     - 0.265
   * - ``u_window.g_bank[3].data[18]/D``
     - 0.468
     - 0.380
     - 0.441
     - 0.453
     - 0.296
   * - ``u_cur_buffer.current_luma[36]/D``
     - 1.265
     - 0.399
     - 0.941
     - 0.590
     - 0.314
   * - ``u_cur_buffer.current_luma[35]/D``
     - 1.172
     - 0.326
     - 0.875
     - 0.464
     - 0.325
   * - ``u_window.g_bank[3].data[29]/D``
     - 0.452
     - 0.389
     - 0.448
     - 0.467
     - 0.326
   * - ``u_window.g_bank[3].data[22]/D``
     - 0.415
     - 0.403
     - 0.441
     - 0.454
     - 0.327
   * - ``u_window.g_bank[3].data[7]/D``
     - 0.481
     - 0.428
     - 0.484
     - 0.492
     - 0.328
   * - ``u_window.g_bank[3].data[30]/D``
     - 0.512
     - 0.439
     - 0.501
     - 0.524
     - 0.369
   * - ``u_cur_buffer.current_luma[3]/D``
     - 1.078
     - 0.355
     - 0.853
     - 0.463
     - 0.369

Each estimate less sign-off over the same endpoints (ns):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow: mean
     - Setup, slow: most optimistic
     - Setup, slow: most pessimistic
     - Hold, fast: mean
     - Hold, fast: most optimistic
   * - Flow's extraction (``6_final.spef``)
     - +0.312
     - +0.483
     - +0.066
     - +0.007
     - +0.010
   * - Placement, platform
     - +0.372
     - +0.627
     - +0.114
     - +0.138
     - +0.206
   * - Global route, platform
     - +0.486
     - +1.012
     - +0.048
     - +0.099
     - +0.137
   * - Placement, fitted
     - +0.124
     - +0.277
     - -0.101
     - +0.058
     - +0.087
   * - Global route, fitted
     - -0.002
     - +0.129
     - -0.169
     - -0.003
     - +0.015

With the fitted figures the global-route estimate has a spread of 0.088 ns
(one standard deviation) about a mean of zero. It reads paths of many
short nets pessimistically, because the router's lengths are counted in
whole cells of its grid (4.44 m against 3.34 m routed over the design). It
reads the bank read data paths (``u_window.g_bank[3].data``) 0.06 to 0.10
ns optimistically, because the register clock arrives 0.06 ns later in
the estimate while the macro's ``A_CLK`` arrives as routed. The placement
estimate still reads the worst path 0.134 ns optimistically, partly
through the same late register clock.

Clock arrival
-------------

The late arrival of the clk sinks (midway between early and late, macros
left out, as ``flow/clock_tree.tcl`` measures it):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slow: mean (ns)
     - Slow: min to max (ns)
     - Fast: mean (ns)
   * - Sign-off
     - 2.466
     - 2.264 to 2.661
     - 1.111
   * - Flow's extraction
     - 2.424
     - 2.221 to 2.610
     - 1.132
   * - Placement, platform
     - 2.579
     - 2.402 to 2.794
     - 1.282
   * - Placement, fitted
     - 2.597
     - 2.458 to 2.780
     - 1.174
   * - Global route, platform
     - 2.574
     - 2.417 to 2.747
     - 1.243
   * - Global route, fitted
     - 2.527
     - 2.329 to 2.713
     - 1.112

Placement estimates read the routed tree's mean 0.11 ns (platform) and
0.13 ns (fitted) late at the slow corner, so a tree aimed at 2.65 ns with
them lands near 2.52 ns on this layout. The fitted figures do not remove
this offset. The tree script's target is unchanged by this run.

Margins
-------

The last setup repair before routing uses global-route estimates. With
the fitted figures they read no path of the 20 more than 0.129 ns better
than sign-off, so a setup margin of 0.15 ns covers the measured error.
With the platform's figures the same estimate erred by up to 1.0 ns, more
than the 0.4 ns margin in use. The placement estimate's error (up to +0.277 ns) is left to
the repair after global routing. At the fast corner the fitted global
route reads hold within 0.015 ns of sign-off and the placement estimate at
most 0.087 ns better, so the hold margin of 0.08 ns needs no change.

Re-making this record
---------------------

You run the script once for each source and corner, then the fit, which
prints the fit and the tables above and writes ``path_nets.tsv`` (the 214
nets of the worst paths, with their routed length by layer, global-route
length and the totals of each source)::

   export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 RC_OUT=<folder>
   export RC_RESULTS=<flow results of eco2> RC_SIGNOFF=<sign-off run>/parasitics
   run() { env RC_CORNER=$1 RC_SOURCE=$2 RC_LABEL=$3 ${4:+RC_LAYERS=$4} \
             openroad -no_init -threads 2 -exit scripts/rc_correlation.tcl; }
   for corner in slow fast; do
     for source in signoff flow placement global; do run $corner $source $source; done
     run $corner placement fitted_placement flow/layer_rc.tcl
     run $corner global fitted_global flow/layer_rc.tcl
   done
   run slow steiner steiner
   run slow fit fit

The sign-off source must run first at each corner, because it picks the
endpoints. The whole set takes about 9 minutes.

What was not checked
--------------------

The figures come from one layout and from 20 paths at each corner, and
the flow has not been run with them. The global route was made on the
final placement, so the changes that repair and legalization make after
the flow's own global route are not in the residuals. Only func mode and
the slow and fast corners were timed. The fast corner's capacitance is the
slow fit scaled by 0.88 divided by 1.12 and was not fitted on its own.
Metal1, TopMetal1 and TopMetal2 carry no signal routing and were not
fitted. The clock trunk nets' extracted capacitance per micron varies
widely, and set_layer_rc gives them the signal figures. The late register
clock in the estimates, the ECO's unestimated nets and the flow's nominal
extraction in its own reports are described here but not fixed.
