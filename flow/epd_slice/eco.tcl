# Routed slice ECO, as at the top: timing and electrical repair against
# extracted parasitics, then the antenna faults that routing left
source [file join [file dirname [info script]] .. common routed_eco.tcl]
