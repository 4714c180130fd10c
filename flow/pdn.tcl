# Samarinda-MAR power grid

# Connect every supply pin, the macros' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, Metal5 across, TopMetal1 up and down. TopMetal2
# belongs to the chip, which feeds the TopMetal1 straps at the north and south
# edges near x = W/6, W/2 and 5W/6.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Space the TopMetal1 pairs at a fourteenth of W/3, so that a VDD and a VSS
# strap stand either side of each feed point.
set block [ord::get_db_block]
set core_width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
set top_pitch [expr {round($core_width / 42 * 200) / 200.0}]
set top_width 4.0
set top_spacing 4.0
set top_offset [expr {$top_pitch - ($top_width + $top_spacing) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $top_offset -extend_to_boundary

# Run a VDD and a VSS strap on Metal5 through the middle of two rows in five.
# Wider straps come too close to the rails' via stacks, and pdngen then
# leaves whole bands of rails unconnected.
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 18.9 -offset 1.29

# Keep the rail stacks two cuts wide, to leave Metal2 to Metal4 tracks free
# under the TopMetal1 straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: Metal5 across the macros' upright Metal4 supply pins
define_pdn_grid -name macro -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}
