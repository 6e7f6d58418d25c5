# Top power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The TopMetal2 straps run edge to edge, because the chip grid feeds the block
# at their east and west ends.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Each TopMetal1 pair lies close together, so that the first one also feeds the
# narrow strip west of the overlay buffers.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 1.8 -pitch 75.6 -offset 3.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 45.0 -pitch 100.0 -offset 25.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Slices
# Their supply pins are TopMetal1 straps, so the grid only adds vias to TopMetal2.
define_pdn_grid -name slices -macro -cells epd_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# Top SRAMs
# Metal5 straps cross the upright Metal4 supply pins.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

