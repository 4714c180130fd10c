# Trial top around the abstract

set work $::env(SMAR_TRIAL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set margin $::env(SMAR_MARGIN)

# Read the technology, the abstract and the wrapper
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SMAR_LEF)
read_verilog $work/trial_top.v
link_design trial_top
set block [ord::get_db_block]
set master [[ord::get_db] findMaster smar]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($micron)}]
set block_height [expr {[$master getHeight] / double($micron)}]
set signal_pins 0
set modelled 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  incr signal_pins
  if {[$mterm hasDefaultAntennaModel]} { incr modelled }
}
puts "trial_top: $modelled of $signal_pins block pins carry antenna figures"

# Make a die larger than the block by the margin on every side
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site CoreSite
source $platform/make_tracks.tcl
puts [format "trial_top: die %.2f x %.2f um, block %.2f x %.2f um at (%.2f, %.2f)" $die_width $die_height \
  $block_width $block_height $margin $margin]

# Place the block as a fixed macro
place_inst -name u_smar -origin [list $margin $margin] -orientation R0 -status FIRM

# Put each top port on the die edge beside its block pin's edge, on the
# pin's layer, at a fraction of the block's pin pitch about the middle of
# the row. Every route but the middle ones then has to jog on the other
# layers and reach the pin through a via close to the block's edge.
set ratio $::env(SMAR_PITCH_RATIO)
set north {}
set west {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin [list [$mterm getName] [[$box getTechLayer] getName] [expr {[$box xMin] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  if {[lindex $pin 5] >= $block_height} {
    lappend north $pin
  } elseif {[lindex $pin 2] <= 0} {
    lappend west $pin
  } else {
    error "trial_top: pin [$mterm getName] is on neither the north nor the west edge"
  }
}
proc centre {pins low high} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + ([lindex $pin $low] + [lindex $pin $high]) / 2}] }
  expr {$sum / [llength $pins]}
}
set middle [centre $north 2 4]
foreach pin $north {
  lassign $pin name layer x0 y0 x1 y1
  set x [expr {0.42 * round(($margin + $middle + (($x0 + $x1) / 2 - $middle) * $ratio) / 0.42)}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
    -force_to_die_boundary
}
set middle [centre $west 3 5]
foreach pin $west {
  lassign $pin name layer x0 y0 x1 y1
  set y [expr {0.48 * round(($margin + $middle + (($y0 + $y1) / 2 - $middle) * $ratio) / 0.48)}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
    -force_to_die_boundary
}
puts "trial_top: [llength $north] top ports on the north edge, [llength $west] on the west edge, at $ratio of the\
  block's pitch"

# Route every signal on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc $work/trial_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas against the block's pin figures. The jogs make some top
# wires longer than the gate area of a block input allows, so repair them
# with diodes beside the pins, route again and check once more.
set found [check_antennas -report_file $work/trial_antenna_routed.rpt]
puts "trial_top: check_antennas after routing: $found nets violate"
set diodes 0
if {$found > 0} {
  repair_antennas sg13g2_antennanp -iterations 5
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
  }
  detailed_route -output_drc $work/trial_drc.rpt -droute_end_iter 64 -verbose 1
}
set remaining [check_antennas -report_file $work/trial_antenna.rpt]
puts "trial_top: check_antennas after repair: $remaining nets violate, $diodes diodes inserted"

# Count the routed nets and the router's last violations
set violations 0
set drc [open $work/trial_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "*violation type:*" $line]} { incr violations }
}
close $drc
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
puts "trial_top: detailed route, $routed signal nets routed, [llength $unrouted] unrouted, $violations DRC violations"

# Extract the top's wires and write the results
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/trial_top.spef
write_def $work/trial_top.def
write_verilog $work/trial_top_routed.v
write_db $work/trial_top.odb
puts "trial_top: wrote $work/trial_top.spef, .def, .odb and trial_top_routed.v"
