# Routed slice ECO, as at the top: timing and electrical repair against
# extracted parasitics, then the antenna faults that routing left
# The antenna repair is off here. A detailed route in a new session of the
# routed slice counted about 445,000 violations in each of its first passes
# after one diode went in and the 1,570 nets on SRAM pins and ports lost their
# wires (DRT-1010 otherwise), so the one net
# that the flow's antenna round left stays for sign-off to report (run r10).
set ::env(EPD_ECO_ANTENNA) 0
source [file join [file dirname [info script]] .. common routed_eco.tcl]
