# Hand-off views of the top

# Load one corner only. With several corners loaded, write_timing_model gives
# every view the slow clock-to-output, which hides hold misses above.
set corner $::env(EPD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the SDC without driving cells, which write_timing_model would fold
# into every arc
set ::env(EPD_ABSTRACT) 1
set ::clock_tree_built 1
read_sdc $::env(EPD_SDC)
set_propagated_clock [all_clocks]

# Extract with the platform rules, scaled by 11% for the slow and fast corners
set factor [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
set spef $::env(EPD_VIEWS)/epd_engine_$corner.spef
write_spef $spef
read_spef $spef
puts "views: wrote $spef"

# Timing model of this corner
set lib $::env(EPD_VIEWS)/epd_engine_$corner.lib
write_timing_model -library_name epd_engine_$corner $lib
puts "views: wrote $lib"

# Abstract, from the typical session only
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(EPD_VIEWS)/epd_engine.lef
  puts "views: wrote $::env(EPD_VIEWS)/epd_engine.lef"
}
