# Start cell moved after the ECO

# Deliberate test bug for the frozen check of smar-mc_off: shift one
# register of the 1.0 layout by one site in the 1.1 layout. Paths are
# relative, so that the sign-off command's fault copy is changed and the
# project's own layout is not.
set odb build/flow/results/ihp-sg13g2/smar/mc_off/6_final.odb
read_db $odb
set block [ord::get_db_block]
set inst ""
foreach candidate [$block getInsts] {
  if {[string match {u_registers.no_prev_q$*} [$candidate getName]]} { set inst $candidate }
}
if {$inst eq ""} {
  puts "frozen_moved_cell: ERROR no register u_registers.no_prev_q"
  exit 1
}

# Move it one site to the east
lassign [$inst getLocation] x y
set site [[lindex [$block getRows] 0] getSite]
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "frozen_moved_cell: [$inst getName] moved from $x to [expr {$x + [$site getWidth]}]"
write_db $odb
