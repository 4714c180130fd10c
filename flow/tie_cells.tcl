# Samarinda-MAR tie cell sharing

# Synthesis ties the reset pin of every flip-flop without a reset high, and
# the floorplan gives each such pin a tie cell of its own. Once global
# placement has put the ties beside their loads, merge them by location, so
# that one tie serves up to eight pins within one 40 um square, the Liberty
# fanout limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {40 * $dbu}]
set fanout_limit 8

foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  # Collect the ties with their loads, binned by location
  set bins {}
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
    if {[llength [$net getBTerms]] || [llength $loads] >= $fanout_limit} continue
    lassign [$inst getLocation] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $inst $net $loads]
    incr before
  }

  # Fill each tie in x order up to the limit, and remove the emptied ones
  set removed 0
  dict for {key ties} $bins {
    set keeper ""
    set keeper_net ""
    set keeper_load 0
    foreach tie [lsort -integer -index 0 $ties] {
      lassign $tie x inst net loads
      if {$keeper ne "" && $keeper_load + [llength $loads] <= $fanout_limit} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $keeper_net
        }
        incr keeper_load [llength $loads]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      } else {
        set keeper $inst
        set keeper_net $net
        set keeper_load [llength $loads]
      }
    }
  }
  puts "tie_cells: $tie_master, [expr {$before - $removed}] of $before kept"
}
