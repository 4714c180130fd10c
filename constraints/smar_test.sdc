# Samarinda-MAR test controls

# Find a flip-flop by its register's name. Synthesis may name it after the
# port that the register drives (u_tap.test_mode for u_tap.test_mode_q), so
# the pattern takes both, and exactly one flip-flop must match.
proc register_output {pattern} {
  set cells [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" $pattern]
  if {[llength $cells] != 1} {
    error "[llength $cells] flip-flops match $pattern, expected one"
  }
  return [get_pins -of_objects $cells -filter "direction == output"]
}

set test_mode [register_output u_tap.test_mode*]
set bist_enable [register_output u_bist.bist_enable*]
