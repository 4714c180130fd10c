# Samarinda-MAR parasitics correlation

set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RC_RESULTS)
set extracted $::env(RC_SIGNOFF)
set out $::env(RC_OUT)
set corner $::env(RC_CORNER)
set source $::env(RC_SOURCE)
set layers [expr {[info exists ::env(RC_LAYERS)] ? $::env(RC_LAYERS) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set label [expr {[info exists ::env(RC_LABEL)] ? $::env(RC_LABEL) : $source}]
file mkdir $out
set spef [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

# Read each net's total capacitance (fF) and resistance (ohm) from a SPEF
proc net_totals {path} {
  set file [open $path]
  set names {}
  set totals {}
  set section ""
  set units {PF 1e3 FF 1.0 OHM 1.0 KOHM 1e3}
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      "\\*NAME_MAP" { set section map }
      "\\*C_UNIT *" { set c_scale [expr {[lindex $line 1] * [dict get $units [lindex $line 2]]}] }
      "\\*R_UNIT *" { set r_scale [expr {[lindex $line 1] * [dict get $units [lindex $line 2]]}] }
      "\\*D_NET *" {
        set net [lindex $line 1]
        if {[dict exists $names $net]} { set net [dict get $names $net] }
        set cap [expr {[lindex $line 2] * $c_scale}]
        set res 0.0
        set section net
      }
      "\\*RES" { set section res }
      "\\*END" { dict set totals $net [list $cap $res]; set section "" }
      "\\*PORTS" { set section "" }
      default {
        if {$section eq "map" && [llength $line] == 2} {
          dict set names [lindex $line 0] [lindex $line 1]
        } elseif {$section eq "res" && [llength $line] == 4} {
          set res [expr {$res + [lindex $line 3] * $r_scale}]
        }
      }
    }
  }
  close $file
  return $totals
}

# Solve the least-squares problem of rows {y x1 x2 ...} by its normal equations
proc least_squares {rows} {
  set size [expr {[llength [lindex $rows 0]] - 1}]
  set matrix [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
  foreach row $rows {
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $row $i+1]
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $xi * [lindex $row $j+1]}]
      }
      lset matrix $i $size [expr {[lindex $matrix $i $size] + $xi * [lindex $row 0]}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} continue
      set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
      for {set j $i} {$j <= $size} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} { lappend solution [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}] }
  return $solution
}

if {$source eq "fit"} {
  # Measure every net's routed length by layer, and sort the nets as the
  # placement estimate does: a clock net that reaches no clock pin of a
  # register or macro is a trunk net, which takes set_wire_rc -clock
  read_db $results/6_final.odb
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/routed_length.csv
  set kinds {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set kind trunk
    foreach iterm [$net getITerms] {
      if {[regexp {^(CLK|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK|GATE|GATE_N)$} [[$iterm getMTerm] getName]]} { set kind leaf }
    }
    dict set kinds [string map {\\ {}} [$net getName]] $kind
  }

  # Fit each layer's resistance and capacitance, and the via's resistance,
  # to sign-off's slow extraction
  set extracted_totals [net_totals $extracted/slow_1p08V_125C.spef]
  set steiner [net_totals $out/steiner_slow.spef]
  set nominal [lindex [exec grep -m1 C_UNIT $extracted/slow_1p08V_125C.spef] 1]
  set lengths {}
  set rows {signal {} leaf {} trunk {}}
  set file [open $out/routed_length.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line] " "]
    set net [string map {\\ {}} [lindex $fields 1]]
    dict set lengths $net [lrange $fields 2 9]
    if {![dict exists $extracted_totals $net] || ![dict exists $steiner $net]} continue
    set kind [expr {[dict exists $kinds $net] ? [dict get $kinds $net] : "signal"}]
    set flat [expr {[lindex [dict get $steiner $net] 0] * 10.0}]
    dict lappend rows $kind [list {*}[dict get $extracted_totals $net] {*}[lrange $fields 2 4] $flat {*}[lrange $fields 6 9]]
  }
  close $file
  puts "rc_correlation: fit to [dict size $extracted_totals] nets of sign-off's slow SPEF (C_UNIT $nominal PF)"
  foreach {kind groups} {signal signal clock {leaf trunk}} {
    set data [concat {*}[lmap group $groups { dict get $rows $group }]]
    set caps [least_squares [lmap row $data { list [lindex $row 0] {*}[lrange $row 6 end] }]]
    set ress [least_squares [lmap row $data { list [lindex $row 1] {*}[lrange $row 6 end] [lindex $row 4] }]]
    puts [format "rc_correlation: %s nets, %d, %.1f pF" $kind [llength $data] [expr {[tcl::mathop::+ {*}[lmap row $data { lindex $row 0 }]] / 1e3}]]
    foreach layer {Metal2 Metal3 Metal4 Metal5} cap $caps res [lrange $ress 0 end-1] {
      puts [format "  %-8s %.4f ohm/um, %.4f fF/um slow, %.4f fF/um nominal" $layer $res $cap [expr {$cap / $nominal}]]
    }
    puts [format "  via      %.2f ohm" [lindex $ress end]]
    if {$kind eq "signal"} { set via [lindex $ress end] }
  }

  # Fit the placement estimate's wire to the Steiner length, less one via a pin
  foreach {kind groups} {signal {signal leaf} clock trunk} {
    set data [concat {*}[lmap group $groups { dict get $rows $group }]]
    set cap [least_squares [lmap row $data { list [lindex $row 0] [lindex $row 5] }]]
    set res [least_squares [lmap row $data { list [expr {[lindex $row 1] - $via * [lindex $row 3]}] [lindex $row 5] }]]
    set detour [expr {[tcl::mathop::+ {*}[lmap row $data { lindex $row 2 }]] / [tcl::mathop::+ {*}[lmap row $data { lindex $row 5 }]]}]
    puts [format "rc_correlation: set_wire_rc -%s, %d nets: %.4f ohm/um, %.4f fF/um slow, %.4f fF/um nominal, routed/Steiner length %.3f" \
      $kind [llength $data] $res $cap [expr {$cap / $nominal}] $detour]
  }

  # List the nets of sign-off's worst paths with each source's totals
  set sources [list signoff $extracted_totals flow [net_totals $results/6_final.spef]]
  foreach name {placement global fitted_placement fitted_global} {
    if {[file exists $out/${name}_slow.spef]} { lappend sources $name [net_totals $out/${name}_slow.spef] }
  }
  set global_lengths {}
  set file [open $out/global_length.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line] " "]
    dict set global_lengths [string map {\\ {}} [lindex $fields 1]] [lindex $fields 2]
  }
  close $file
  set table [open $out/path_nets.tsv w]
  puts $table [join [concat net routed Metal2 Metal3 Metal4 Metal5 global {*}[lmap {name totals} $sources { list C_$name R_$name }]] \t]
  set file [open $out/signoff_slow.tsv]
  set listed {}
  while {[gets $file line] >= 0} {
    if {[lindex [split $line \t] 0] ne "path"} continue
    foreach net [lindex [split $line \t] 6] {
      if {[dict exists $listed $net] || ![dict exists $lengths $net]} continue
      dict set listed $net 1
      set row [list $net {*}[lreplace [lrange [dict get $lengths $net] 0 7] 1 3]]
      lappend row [expr {[dict exists $global_lengths $net] ? [dict get $global_lengths $net] : 0}]
      foreach {name totals} $sources {
        lappend row {*}[lmap value [expr {[dict exists $totals $net] ? [dict get $totals $net] : {0 0}}] { format %.2f $value }]
      }
      puts $table [join $row \t]
    }
  }
  close $file
  close $table
  puts "rc_correlation: [dict size $listed] nets of the worst paths in path_nets.tsv"

  # Tabulate each endpoint's slack and the residual of each source against sign-off
  set labels {flow placement global fitted_placement fitted_global}
  foreach side {slow fast} {
    set slacks {}
    foreach name [concat signoff $labels] {
      set file [open $out/${name}_$side.tsv]
      while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "path"} { dict lappend slacks $name [lindex $fields 2] }
        if {[lindex $fields 0] eq "clock"} { dict set clocks $name [lrange $fields 3 5] }
      }
      close $file
    }
    puts "rc_correlation: $side corner, slack (ns) by source, then each source less sign-off"
    puts [join [concat endpoint signoff $labels] \t]
    set index 0
    foreach reference [dict get $slacks signoff] {
      puts [join [concat [incr index] $reference [lmap name $labels { lindex [dict get $slacks $name] $index-1 }]] \t]
    }
    foreach name $labels {
      set residuals [lmap value [dict get $slacks $name] reference [dict get $slacks signoff] { expr {$value - $reference} }]
      puts [format "  %-17s residual mean %+.3f, most optimistic %+.3f, most pessimistic %+.3f ns" $name \
        [expr {[tcl::mathop::+ {*}$residuals] / [llength $residuals]}] [tcl::mathfunc::max {*}$residuals] [tcl::mathfunc::min {*}$residuals]]
    }
    foreach name [concat signoff $labels] {
      puts [format "  %-17s clk arrival mean %.3f, min %.3f, max %.3f ns" $name {*}[dict get $clocks $name]]
    }
  }
  exit
}

# Read the corner's views and the routed layout
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
          $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $sram/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]]
define_corners $corner
set ::env(CORNERS) $corner
foreach lib [dict get $views $corner] { read_liberty -corner $corner $lib }
read_db $results/6_final.odb
puts "rc_correlation: $corner corner, $source parasitics, [file tail $layers] for estimates"

# Write the Steiner length of every net as 0.1 fF/um, before any clock is ideal
if {$source eq "steiner"} {
  set_wire_rc -signal -resistance 1e-3 -capacitance 1e-4
  set_wire_rc -clock -resistance 1e-3 -capacitance 1e-4
  estimate_parasitics -placement -spef_file $out/steiner_$corner.spef
  exit
}

# Set the figures of the estimates, and route globally for them
source $layers
if {$source eq "global"} {
  # Take the wires off first, because the global router skips a net that has them
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  source $root/flow/fastroute.tcl
  global_route -congestion_iterations 30 -allow_congestion
  report_wire_length -net [get_nets *] -global_route -verbose -file $out/${label}_length.csv
}

# Load the parasitics. The SDC measures the mean clock arrival, so they are
# loaded before it and again after it, as sign-off does.
proc load_parasitics {} {
  global source results extracted spef out label corner
  switch $source {
    signoff { read_spef $extracted/$spef.spef }
    flow { read_spef $results/6_final.spef }
    global { estimate_parasitics -global_routing -spef_file $out/${label}_$corner.spef }
    placement { estimate_parasitics -placement -spef_file $out/${label}_$corner.spef }
  }
}
load_parasitics

# Read the flow's constraints
set ::env(SMAR_CONSTRAINTS) $root/constraints
set ::env(SMAR_FLOW) 1
set ::clock_tree_built 1
source $root/constraints/smar_func.sdc
set_propagated_clock [all_clocks]
load_parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm

# Pick the worst endpoints once, from sign-off's parasitics
set side [dict get {slow max fast min} $corner]
set picked $out/endpoints_$corner.txt
if {$source eq "signoff" && ![file exists $picked]} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] ni {setup hold}} continue
    # Leave out scan_en, which only the flow's constraints leave free
    if {[get_full_name [get_property $end startpoint]] eq "scan_en"} continue
    lappend ends [list [$end slack] [get_full_name [$end pin]]]
  }
  set file [open $picked w]
  foreach end [lrange [lsort -real -index 0 $ends] 0 19] { puts $file [lindex $end 1] }
  close $file
}

# Report each endpoint's slack, its clock arrivals and the nets on its path
set file [open $picked]
set ends [split [string trim [read $file]] \n]
close $file
set other [dict get {max min min max} $side]
set report [open $out/${label}_$corner.tsv w]
foreach name $ends {
  set end [find_timing_paths -to [get_pins $name] -path_delay $side -endpoint_path_count 1]
  set slack [sta::time_sta_ui [$end slack]]
  set start [get_property $end startpoint]
  set clock_pin [get_property $end endpoint_clock_pin]
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { lappend nets [get_full_name [get_nets -of_objects $pin]] }
  }

  # Read the clock arrivals last, because a new search frees the path
  set launch [get_pins -of_objects [get_cells -of_objects $start] -filter is_register_clock]
  if {[llength $launch] > 1} {
    # Take a macro port's own clock, such as A_CLK for A_DOUT
    set port [get_property $start lib_pin_name]
    set at [lsearch -glob [lmap pin $launch { get_full_name $pin }] "*/[lindex [split $port _] 0]_CLK"]
    set launch [lindex $launch $at]
  }
  set launched [expr {[llength $launch] ? [get_property $launch arrival_${side}_rise] : 0.0}]
  set captured [get_property $clock_pin arrival_${other}_rise]
  puts $report [join [list path $name [format %.4f $slack] [get_full_name $start] $launched $captured $nets] \t]
}

# Report the clk sink arrivals, midway between early and late, as the tree script measures them
lassign [::clock_arrival::measure clk] name pins means
set arrivals [lmap {pin corners} $pins { sta::time_sta_ui [dict get $corners $corner] }]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report [join [list clock clk [llength $arrivals] [format %.4f $mean] \
  [format %.4f [tcl::mathfunc::min {*}$arrivals]] [format %.4f [tcl::mathfunc::max {*}$arrivals]]] \t]
close $report
puts [format "rc_correlation: worst %s slack %.3f ns, clk mean arrival %.3f ns" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] $mean]
