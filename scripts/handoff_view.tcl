# Hand-off timing view

# Writes the Liberty model of one mode at one corner, and the mode's
# constraints as read, from the final layout and its extracted parasitics.
# One session a corner, because with several corners loaded the fast model
# takes the slow corner's clock-to-output delays.
set mode $::env(SMAR_MODE)
set corner $::env(SMAR_CORNER)
set out $::env(SMAR_HANDOFF)
puts "handoff_view: $mode at the $corner corner"

# Read the corner's cells and macros
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $srams/${macro}_$sram_suffix.lib
}

# Read the layout, its parasitics and the mode's constraints
read_db $::env(SMAR_ODB)
read_spef $::env(SMAR_SPEF)
set ::clock_tree_built 1
source [file join [pwd] constraints smar_$mode.sdc]

# Write the model, and the constraints once
write_timing_model -library_name smar_${mode}_$corner -cell_name smar $out/smar_${mode}_$corner.lib
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/smar_$mode.sdc
}

# Write the abstract once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/smar.lef
}
puts "handoff_view: wrote $out/smar_${mode}_$corner.lib"
