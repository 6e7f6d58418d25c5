# Extraction of the routed block for the ECO

# Runs as a session of its own, started by routed_eco.tcl, because OpenRCX
# re-encodes every wire of the block it extracts and drops the router's patch
# shapes. The ECO session reads the SPEF files and keeps its wires intact.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EPD_ECO_DB) 6_1_fill.sdc
source [file join [file dirname [info script]] timing_eco.tcl]
eco_extract $::env(EPD_ECO_TAG)
