# Routed length on each layer and extracted wire RC of every signal and clock
# net, for the layer RC fit (fit_layer_rc.py)
#
# EPD_ODB    routed database
# EPD_SPEF   sign-off parasitics of that database at one corner
# EPD_LIBS   Liberty files of that corner
# EPD_CSV    output

foreach lib $::env(EPD_LIBS) {
  read_liberty $lib
}
read_db $::env(EPD_ODB)
read_spef $::env(EPD_SPEF)

set tech [ord::get_db_tech]
set routing {}
set names {}
set index 0
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] != 0} {
    lappend routing $index
    lappend names [$layer getName]
  }
  incr index
}

set out [open $::env(EPD_CSV) w]
puts $out "net,type,pins,cap_f,res_ohm,[join $names ,]"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} {
    continue
  }
  if {[$db_net getWire] eq "NULL"} {
    continue
  }
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row {}
  foreach i $routing {
    lappend row [ord::dbu_to_microns [lindex $lengths $i]]
  }
  set pins [expr {[$db_net getITermCount] + [$db_net getBTermCount]}]
  set cap [$net wire_capacitance [sta::cmd_scene] max]
  set res [rsz::sum_parasitic_network_resist $net]
  puts $out "[get_full_name $net],$type,$pins,$cap,$res,[join $row ,]"
  incr count
}
close $out
if {$count == 0} {
  error "rc_lengths: no routed net in $::env(EPD_ODB)"
}
puts "rc_lengths: $count nets written to $::env(EPD_CSV)"
