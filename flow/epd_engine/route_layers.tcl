# Top global routing capacity, set just before global routing

# fastroute.tcl is read at the floorplan, and the database keeps its
# adjustments. Metal5 carries the strip's long horizontal nets and has no
# cell pins. With the 5% that fastroute.tcl reserves, the placement of run
# r15 (host ports moved below the overlay buffers) left 3 gcells one Metal5
# track over after 30 extra iterations (no change from the 20th), all in one
# column at x = 2,650 um below the waveform table, where the strip's
# horizontal nets pass between the slices and the table. Routing reserves
# none of Metal5 here, as in the slice.
set_global_routing_layer_adjustment Metal5 0.0

source [file join [file dirname [info script]] antennas.tcl]
