# Abstract view of a placed block

# Write the LEF alone when asked, from the layout only
foreach lib $::env(EPD_LIBS) {
  read_liberty $lib
}
read_db $::env(EPD_ODB)
if {[info exists ::env(EPD_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(EPD_LEF)
  puts "abstract: wrote $::env(EPD_LEF)"
  exit
}

# Read the SDC without driving cells, which write_timing_model would fold into every arc
set ::env(EPD_ABSTRACT) 1
read_sdc $::env(EPD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write one corner, the only one loaded in this session
set block [[[ord::get_db] getChip] getBlock]
write_timing_model -library_name [$block getName]_$::env(EPD_CORNER) $::env(EPD_LIB)
puts "abstract: wrote $::env(EPD_LIB)"
