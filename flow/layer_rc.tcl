# Samarinda-MAR layer parasitics

# Fitted to sign-off's slow extraction of the routed ECO layout (flow variant
# eco2 at commit 56e000e) by scripts/rc_correlation.tcl, as described in
# runs/parasitics-correlation.rst. Resistance is in kohm/um, capacitance in
# pF/um at nominal. Sign-off extracts at nominal and scales every
# capacitance by 1.12 at the slow corner and 0.88 at the fast corner, so the
# same scales are applied here to the flow's corners of those names.
# Metal1 carries no routing (MIN_ROUTING_LAYER is Metal2) and keeps the
# platform's figures.
set layer_values {
  Metal1 8.54576e-03 1.0e-10
  Metal2 4.414e-04 1.548e-04
  Metal3 4.412e-04 1.589e-04
  Metal4 4.329e-04 1.494e-04
  Metal5 4.401e-04 1.772e-04
}
set via_values {Via1 2.0e-02 Via2 2.0e-02 Via3 2.0e-02 Via4 2.0e-02 TopVia1 4.0e-03 TopVia2 2.2e-03}

# The placement estimate's wire figures are fitted to its own Steiner
# length, which is 4.6% shorter than the routed one, with one via for each
# pin taken out, because the estimate adds that via itself. It gives the
# clock figures only to clock nets that reach no register clock pin, so the
# leaf nets take the signal figures.
set wire_values {-signal {1.275e-03 1.725e-04} -clock {1.303e-03 1.769e-04}}

# Set every corner of the session
set corner_scales {slow 1.12 fast 0.88}
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : [list ""]}]
foreach corner $corners {
  set scale [expr {[dict exists $corner_scales $corner] ? [dict get $corner_scales $corner] : 1.0}]
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc {*}$where -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_values {
    set_layer_rc {*}$where -via $via -resistance $resistance
  }
  foreach {kind values} $wire_values {
    lassign $values resistance capacitance
    set_wire_rc {*}$where $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
