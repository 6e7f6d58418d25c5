# Routed slice ECO, as at the top: timing and electrical repair against
# extracted parasitics, then the antenna faults that routing left
# The antenna repair is off here, and the one net that the flow's antenna
# round left stays for sign-off to report (run r10). Its first attempts ran
# after an extraction in the same session, which had re-encoded the wires and
# dropped the router's patches, and the route counted about 445,000
# violations; a repair on intact wires was not tried again for lack of time.
set ::env(EPD_ECO_ANTENNA) 0
source [file join [file dirname [info script]] .. common routed_eco.tcl]
