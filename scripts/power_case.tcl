# Power and static IR drop of one activity case

proc fail {message} {
  puts "power_case: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set odb [setting SMAR_ODB $root/build/flow/results/ihp-sg13g2/smar/eco/6_final.odb]
set spef [setting SMAR_SPEF $root/build/flow/results/ihp-sg13g2/smar/eco/6_final.spef]
set work [setting SMAR_IR_DIR $root/build/ir]
set case_name [setting SMAR_IR_CASE ""]
set corner [setting SMAR_CORNER slow]
set sources_file [setting SMAR_IR_SOURCES $work/sources.txt]

set modes {workload func bist bist}
if {![dict exists $modes $case_name]} { fail "SMAR_IR_CASE must be workload or bist, not '$case_name'" }
set mode [dict get $modes $case_name]
set vcd $work/$case_name.vcd

# Corner libraries and supply
set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C volts 1.08}
  typ {stdcell typ_1p20V_25C sram typ_1p20V_25C volts 1.20}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C volts 1.32}
}
if {![dict exists $corners $corner]} { fail "unknown corner $corner" }
set supply [dict get $corners $corner volts]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners $corner stdcell].lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $corners $corner sram].lib
}
foreach path [concat $libraries [list $odb $vcd $sources_file]] {
  if {![file readable $path]} { fail "cannot read $path" }
}
puts "power_case: $case_name on $odb, $corner corner at $supply V"
foreach library $libraries { read_liberty $library }
read_db $odb
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Supply pins off their nets would drop those cells' current from the load
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      if {[incr loose] <= 5} { puts "power_case:   [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net" }
    }
  }
}
if {$loose > 0} { fail "$loose supply pins are not on VDD or VSS" }

# Parasitics
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "power_case: ESTIMATE: wire parasitics estimated from placement, no SPEF read"
} else {
  if {![file readable $spef]} { fail "cannot read $spef" }
  read_spef $spef
}

# Constraints of the case's mode, with the clocks propagated
set ::clock_tree_built 1
source $root/constraints/smar_$mode.sdc

# Activity
read_vcd -scope power_window/bench/dut $vcd
set annotation $work/$corner.$case_name.annotation.txt
report_activity_annotation > $annotation
set annotated 0
set unannotated -1
set report [open $annotation]
while {[gets $report line] >= 0} {
  if {[regexp {^vcd\s+(\d+)} $line -> count]} { set annotated $count }
  if {[regexp {^unannotated\s+(\d+)} $line -> count]} { set unannotated $count }
}
close $report
if {$unannotated < 0} { fail "no annotation count in $annotation" }
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "power_case: %d pins annotated from the VCD, %d not (%.1f%%)" $annotated $unannotated $coverage]
if {$coverage < 95} { fail [format "only %.1f%% of the pins have activity from %s" $coverage $vcd] }

# Power
report_power > $work/$corner.$case_name.power.txt
set design [sta::design_power [sta::cmd_scene]]
set total_mw [expr {1e3 * [lindex $design 3]}]
set macro_mw [expr {1e3 * [lindex $design 19]}]
if {!($total_mw > 0)} { fail "report_power gave $total_mw mW" }
set macros 0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  puts [format "power_case:   %-36s %7.3f mW" [get_full_name $inst] \
    [expr {1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]]
  incr macros
}
if {$macros != 11} { fail "$macros macros found, not 11" }
puts [format "power_case: %s power %.2f mW, macros %.2f mW" $case_name $total_mw $macro_mw]

# Take every layer's resistance from the kit's technology LEF, since the
# flow's set_layer_rc writes its own correlation values into the database.
# Do it here, after the parasitics, which source the same set_layer_rc.
set lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set reset 0
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; continue }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
  if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} continue
    puts [format "power_case:   %-9s %8.4f ohm (database %8.4f)" $layer $ohms [$tech_layer getResistance]]
    $tech_layer setResistance $ohms
    incr reset
  }
}
close $lef
if {$reset < 10} { fail "only $reset layer resistances found in the technology LEF" }

# Feed points: each must lie on one of its net's wires on the named layer
set sources [open $sources_file]
set points {}
while {[gets $sources line] >= 0} {
  if {[llength $line] == 0} continue
  if {[llength $line] != 4} { fail "bad feed point line '$line' in $sources_file" }
  lassign $line net layer_name x y
  dict lappend points $net [list $layer_name $x $y]
}
close $sources

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($microns)}]
set core_width [expr {[$core dx] / double($microns)}]
set core_bottom [expr {[$core yMin] / double($microns)}]
set core_top [expr {[$core yMax] / double($microns)}]

set results {}
foreach net_name {VDD VSS} {
  if {![dict exists $points $net_name]} { fail "no feed points for $net_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no net $net_name" }
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set feeds [dict get $points $net_name]
  set widths [lrepeat [llength $feeds] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set box_layer [[$box getTechLayer] getName]
      set index 0
      foreach point $feeds {
        lassign $point layer_name x y
        set px [expr {round($x * $microns)}]
        set py [expr {round($y * $microns)}]
        if {$box_layer eq $layer_name && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          lset widths $index [expr {min([$box getDX], [$box getDY]) / double($microns)}]
        }
        incr index
      }
    }
  }

  # Check the feed points against the north and south edges at W/6, W/2 and
  # 5W/6 of the core, within a TopMetal1 pitch (W/42) and 10 um of the edge.
  set placed {}
  foreach point $feeds {
    lassign $point layer_name x y
    set edge [expr {abs($y - $core_top) <= 10 ? "north" : (abs($y - $core_bottom) <= 10 ? "south" : "")}]
    set slot ""
    foreach sixths {1 3 5} {
      if {abs($x - $core_left - $sixths * $core_width / 6) <= $core_width / 42} { set slot $sixths }
    }
    if {$edge eq "" || $slot eq ""} { fail "$net_name feed point ($x, $y) is not on the north or south edge at W/6, W/2 or 5W/6" }
    dict set placed "$edge $slot" 1
  }
  if {[dict size $placed] != 6} { fail "$net_name feed points leave out some of W/6, W/2 and 5W/6 on the two edges" }

  # The source covers the strap's width, as a via array from the chip's mesh would.
  set vsrc_file $work/$corner.$case_name.$net_name.vsrc
  set vsrc [open $vsrc_file w]
  foreach point $feeds width $widths {
    lassign $point layer_name x y
    if {$width == 0} { fail "$net_name feed point ($x, $y) is on no $layer_name wire of $net_name" }
    puts $vsrc "$x, $y, $width, $volts"
    puts [format "power_case:   %s feed at (%.2f, %.2f) on %s, %.2f um strap" $net_name $x $y $layer_name $width]
  }
  close $vsrc

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltages $work/$corner.$case_name.$net_name.voltage.csv
  set errors $work/$corner.$case_name.$net_name.errors.txt
  file delete -force $voltages $errors
  analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $voltages -error_file $errors
  if {[file exists $errors] && [file size $errors] > 0} { fail "PSM reported grid errors on $net_name, see $errors" }
  if {![file readable $voltages]} { fail "PSM wrote no voltages for $net_name" }

  # Worst instance pin: lowest on VDD, highest on VSS
  set csv [open $voltages]
  gets $csv header
  set worst ""
  set rows 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { fail "unparsed line in $voltages: $line" }
    lassign $fields instance terminal layer_name x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop [string map {\\ ""} $instance] $terminal $layer_name $x $y]
    }
    incr rows
  }
  close $csv
  if {$rows == 0} { fail "no pins in $voltages" }
  lassign $worst drop instance terminal layer_name x y
  puts [format "power_case: %s worst drop %.2f mV at %s/%s (%.1f, %.1f) over %d pins" \
    $net_name [expr {1e3 * $drop}] $instance $terminal $x $y $rows]
  dict set results $net_name [list [expr {1e3 * $drop}] $instance $terminal $x $y]
}

# Result for the judge
set result [open $work/$corner.$case_name.result w]
puts $result "case $case_name"
puts $result "corner $corner"
puts $result "supply_v $supply"
puts $result "power_mw $total_mw"
puts $result "macro_mw $macro_mw"
puts $result "coverage_pct $coverage"
puts $result "parasitics [expr {$spef eq "none" ? "estimated" : "spef"}]"
dict for {net_name values} $results { puts $result "$net_name $values" }
close $result
puts "power_case: $case_name done"
