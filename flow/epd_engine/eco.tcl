# Routed top ECO, as in the slice: timing and electrical repair against
# extracted parasitics, then the antenna faults that routing left. The
# trunk's arms are aligned first (trunk_eco.tcl).
source [file join [file dirname [info script]] trunk_eco.tcl]
source [file join [file dirname [info script]] .. common routed_eco.tcl]
