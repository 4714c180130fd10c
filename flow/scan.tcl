# Scan flip-flops

# Replace the flip-flops before the power grid is built, because
# scan_replace crashes on this kit once it is. The TAP's flip-flops stay
# plain: they hold test_mode while the chains shift.
set tap_flops [get_cells -filter "ref_name =~ sg13g2_*df*" u_tap.*]
set_dont_touch $tap_flops
scan_replace
unset_dont_touch $tap_flops

# Put every scan enable on scan_en now, so that placement sees its load. The
# scan inputs stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  [$inst findITerm SCE] connect $scan_enable
  incr scan
}
set plain [llength [get_cells -filter "ref_name =~ sg13g2_df*" *]]
puts "scan: $scan scan flip-flops on scan_en, $plain plain flip-flops in the TAP"
if {$plain != [llength $tap_flops]} {
  error "scan: $plain plain flip-flops remain, but the TAP has [llength $tap_flops]"
}
