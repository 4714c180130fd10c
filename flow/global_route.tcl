# Samarinda-MAR global routing

# Give the bank channels most of their Metal3 back. Elsewhere the layer
# keeps half its tracks free for pin access, but the channels carry every
# read, write and BIST wire of four banks to the central column, across rows
# of pins that the macros leave no other layer for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {u_window.g_bank*} [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set bottoms [lsort -integer [dict keys $rows]]
foreach lower {0 2} {
  set y1 [lindex [lindex [dict get $rows [lindex $bottoms $lower]] 0] 2]
  set y2 [lindex $bottoms [expr {$lower + 1}]]
  foreach bank [dict get $rows [lindex $bottoms $lower]] {
    lassign $bank x1 x2
    set region [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $dbu} }]
    set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.2
    puts "global_route: Metal3 adjustment 0.2 in the channel $region"
  }
}
