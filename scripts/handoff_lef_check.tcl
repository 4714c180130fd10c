# Abstract and timing model read-back

set misses 0
proc miss {what} {
  puts "handoff_lef_check: MISS $what"
  incr ::misses
}

# Read the abstract after the technology
read_lef $::env(SMAR_TECH_LEF)
read_lef $::env(SMAR_LEF)
set master [[ord::get_db] findMaster smar]
if {$master eq "NULL"} {
  puts "handoff_lef_check: FAIL no macro smar in $::env(SMAR_LEF)"
  exit 1
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
lassign [split $::env(SMAR_DIE) ,] die_width die_height
puts "handoff_lef_check: [$master getName], class [$master getType], $width x $height um"
if {$width != $die_width || $height != $die_height} { miss "size $width x $height um, the die is $die_width x $die_height" }
if {[$master getType] ne "BLOCK"} { miss "class [$master getType], not BLOCK" }

# Check that signal pins reach one edge and supplies lie on TopMetal1
proc um {box} {
  set micron $::micron
  list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}
set pin_boxes {}
set counts {}
set directions {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  dict set directions $name [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lassign [um $box] x0 y0 x1 y1
      dict lappend pin_boxes $layer [list $x0 $y0 $x1 $y1]
      if {$use eq "SIGNAL"} {
        set sides {}
        if {$x0 <= 0} { lappend sides west }
        if {$x1 >= $width} { lappend sides east }
        if {$y0 <= 0} { lappend sides south }
        if {$y1 >= $height} { lappend sides north }
        if {[llength $sides] != 1} { miss "pin $name on $layer touches [llength $sides] edges" }
        dict incr counts "[lindex $sides 0] $layer"
      } elseif {$layer ne "TopMetal1"} {
        miss "supply pin $name on $layer"
      } else {
        dict incr counts "$use $layer"
      }
    }
  }
}
dict for {key count} $counts { puts "handoff_lef_check: pins $key: $count shapes" }

# Check that the reader took an antenna model for every signal pin
set modelled 0
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  incr signal_pins
  if {[$mterm hasDefaultAntennaModel]} {
    incr modelled
  } else {
    miss "pin [$mterm getName] has no antenna model"
  }
}
puts "handoff_lef_check: antenna models on $modelled of $signal_pins signal pins"

# Check that obstructions lie on the named layers only, inside the
# outline and clear of the pins on their own layer
set expected [split $::env(SMAR_OBS_LAYERS) ,]
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lassign [um $box] x0 y0 x1 y1
  dict lappend obstructed $layer [list $x0 $y0 $x1 $y1]
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { miss "obstruction on $layer leaves the outline" }
}
if {[lsort [dict keys $obstructed]] ne [lsort $expected]} {
  miss "obstructions on [lsort [dict keys $obstructed]], expected [lsort $expected]"
}
dict for {layer boxes} $obstructed {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    if {![dict exists $pin_boxes $layer]} continue
    foreach pin [dict get $pin_boxes $layer] {
      lassign $pin px0 py0 px1 py1
      if {min($x1, $px1) > max($x0, $px0) && min($y1, $py1) > max($y0, $py0)} {
        miss "obstruction $box on $layer covers pin shape $pin"
      }
    }
  }
  puts [format "handoff_lef_check: obstruction %s: %d rectangles, %.1f%% of the outline" $layer [llength $boxes] \
    [expr {100.0 * $area / ($width * $height)}]]
}
foreach layer [split $::env(SMAR_FREE_LAYERS) ,] {
  if {[dict exists $obstructed $layer] || [dict exists $pin_boxes $layer]} { miss "$layer is not free" }
}

# Link the timing model as a cell and hold its ports to the abstract's
if {[info exists ::env(SMAR_LIB)]} {
  read_liberty $::env(SMAR_LIB)
  read_verilog $::env(SMAR_WRAPPER)
  link_design smar_wrapper
  set instance [get_cells u_smar]
  puts "handoff_lef_check: linked u_smar as [get_property $instance ref_name] from $::env(SMAR_LIB)"
  set ports 0
  foreach pin [get_lib_pins [get_property [get_lib_cells */smar] full_name]/*] {
    # get_lib_pins gives each bus and its bits
    if {[$pin is_bus]} continue
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    incr ports
    if {![dict exists $directions $name]} {
      miss "model port $name is not in the abstract"
    } elseif {[dict get $directions $name] ne $direction} {
      miss "model port $name is $direction, the abstract's [dict get $directions $name]"
    }
  }
  set signals [llength [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]]
  puts "handoff_lef_check: model has $ports ports, the abstract $signals signal pins"
  if {$ports != $signals} { miss "model has $ports ports, the abstract $signals signal pins" }
}

if {$misses > 0} {
  puts "handoff_lef_check: FAIL $misses misses"
  exit 1
}
puts "handoff_lef_check: PASS"
