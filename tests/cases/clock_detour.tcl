# Clock detour case

# Usage: openroad -no_init -exit tests/cases/clock_detour.tcl, with SMAR_ODB
# naming a database with a clock tree and SMAR_DETOUR_ODB the copy to write.
# Four clk sinks (a macro clock pin, two stream port registers and one inner
# register) are moved behind a chain of four delay cells each, so that the
# clock check must miss insertion, skew and the stream window there.
read_db $::env(SMAR_ODB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Pick the sinks
set targets [list [[$block findInst u_candidate.u_prev0_sram.u_macro] findITerm A_CLK]]
foreach pattern {u_stream_cur.skid_data* u_stream_out.port_data* u_match.*} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    puts "clock_detour: ERROR no scan flip-flop matches $pattern"
    exit 1
  }
  lappend targets [[$block findInst [lindex [lsort $names] 0]] findITerm CLK]
}

# Insert the chains beside each sink
set index 0
foreach iterm $targets {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  $iterm disconnect
  for {set stage 0} {$stage < 4} {incr stage} {
    set cell [odb::dbInst_create $block $delay clock_detour_${index}_$stage]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_detour_${index}_$stage]
    [$cell findITerm X] connect $net
  }
  $iterm connect $net
  set name [string map {\\ ""} [[$iterm getInst] getName]]
  puts "clock_detour: detoured $name/[[$iterm getMTerm] getName]"
  incr index
}
global_connect
write_db $::env(SMAR_DETOUR_ODB)
puts "clock_detour: wrote $::env(SMAR_DETOUR_ODB)"
