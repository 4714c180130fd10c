# Hand-off views of the final layout

set view $::env(SMAR_VIEW)
set out $::env(SMAR_HANDOFF)
read_db $::env(SMAR_ODB)

# Write the abstract and stop
if {$view eq "lef"} {
  puts "handoff_view: abstract of [[ord::get_db_block] getName]"
  write_abstract_lef -bloat_occupied_layers $::env(SMAR_LEF)
  puts "handoff_view: wrote $::env(SMAR_LEF)"
  exit
}

# Read the corner's cells and macros, with the sign-off extraction of that
# corner. Each session loads one corner, because with several loaded the
# fast model takes the slow corner's clock-to-output delays.
set mode $::env(SMAR_MODE)
set corner $::env(SMAR_CORNER)
puts "handoff_view: $view of $mode at $corner"
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $srams/${macro}_$sram_corner.lib
}
read_spef $::env(SMAR_SPEF)
set name smar_${mode}_$corner

if {$view eq "sdc"} {
  # Read the mode's constraints as sign-off reads them. The flow's
  # variables would free scan_en and keep the BIST hold checks.
  unset -nocomplain ::env(SMAR_FLOW) ::env(SMAR_CONSTRAINTS)
  set ::clock_tree_built 1
  source [file join [pwd] constraints smar_$mode.sdc]

  # Write them with every figure resolved. write_sdc gives no units, so
  # name the session's own above its text.
  set sdc $out/$name.sdc
  write_sdc -no_timestamp -digits 6 $sdc.tmp
  set input [open $sdc.tmp]
  set text [read $input]
  close $input
  set output [open $sdc w]
  puts $output "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
  puts -nonewline $output $text
  close $output
  file delete $sdc.tmp
  puts [format "handoff_view: wrote %s, worst setup %.4f ns, worst hold %.4f ns" $sdc \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
} elseif {$view eq "lib"} {
  # Read the written constraints without their driving cells, which
  # write_timing_model would count into every arc
  set input [open $out/$name.sdc]
  set lines [split [read $input] "\n"]
  close $input
  set dropped [llength [lsearch -all -regexp $lines {^set_driving_cell\M}]]
  set stripped $::env(SMAR_WORK)/${name}_no_driver.sdc
  set output [open $stripped w]
  puts $output [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell\M}] "\n"]
  close $output
  read_sdc $stripped
  puts "handoff_view: read $out/$name.sdc without its $dropped set_driving_cell lines"

  # Write the model before any timing report. After one, the model kept the
  # derated clock arrival (cfg_ack 0.09 ns late at the slow corner).
  write_timing_model -library_name $name -cell_name smar $out/$name.lib
  puts "handoff_view: wrote $out/$name.lib"
} else {
  error "handoff_view: unknown view $view"
}
