# Abstract views of a block

foreach lib $::env(EPD_LIBS) {
  read_liberty $lib
}
read_db $::env(EPD_ODB)

# Write the LEF alone when asked, from the layout only
if {[info exists ::env(EPD_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(EPD_LEF)
  puts "abstract: wrote $::env(EPD_LEF)"
  exit
}

# Read the SDC without driving cells, which write_timing_model would fold into every arc
set ::env(EPD_ABSTRACT) 1
if {[info exists ::env(EPD_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(EPD_SDC)

# Extract a routed block at this corner's RC, or estimate a placed one
if {[info exists ::env(EPD_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EPD_RCX_RULES)
  adjust_rc -res_factor $::env(EPD_RC_FACTOR) -cc_factor $::env(EPD_RC_FACTOR) -gndc_factor $::env(EPD_RC_FACTOR)
  write_spef $::env(EPD_SPEF)
  read_spef $::env(EPD_SPEF)
  set_propagated_clock [all_clocks]
  puts "abstract: wrote $::env(EPD_SPEF) at $::env(EPD_RC_FACTOR) times the nominal RC"
} else {
  # The flow's layer RC, fitted to the sign-off extraction, at this corner
  if {![info exists ::env(EPD_RC_CORNER)]} {
    set ::env(EPD_RC_CORNER) [expr {[info exists ::env(EPD_CORNER)] ? $::env(EPD_CORNER) : "slow"}]
  }
  source [file join [file dirname [info script]] layer_rc.tcl]
  estimate_parasitics -placement
  if {[info exists ::env(EPD_CLOCK_TREE)]} {
    set_propagated_clock [all_clocks]
  }
}
set_clock_latency -source 0 [all_clocks]

# Write one corner, the only one loaded in this session
set block [[[ord::get_db] getChip] getBlock]
write_timing_model -library_name [$block getName]_$::env(EPD_CORNER) $::env(EPD_LIB)
puts "abstract: wrote $::env(EPD_LIB)"
