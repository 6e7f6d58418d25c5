# Routed slice ECO, as at the top
source [file join [file dirname [info script]] .. common routed_eco.tcl]
