# Slice power grid

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the slice supply pins
# Metal5 stays out of the core grid, because pdngen then left every cell area
# without a connection (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 20.0 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 across the Metal4 supply pins of every bank
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 50.0 -offset 10.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
