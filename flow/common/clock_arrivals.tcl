# Clock arrivals at one corner

foreach lib $::env(EPD_LIBS) {
  read_liberty $lib
}
read_db $::env(EPD_ODB)
set ::clock_tree_built 1
read_sdc $::env(EPD_SDC)
set parasitics "estimated from placement"
if {[info exists ::env(EPD_SPEF)] && $::env(EPD_SPEF) ne ""} {
  read_spef $::env(EPD_SPEF)
  set parasitics "read from $::env(EPD_SPEF)"
} else {
  # The flow's layer RC, fitted to the sign-off extraction, at this corner
  if {![info exists ::env(EPD_RC_CORNER)]} {
    set ::env(EPD_RC_CORNER) [expr {[info exists ::env(EPD_CORNER)] ? $::env(EPD_CORNER) : "slow"}]
  }
  source [file join [file dirname [info script]] layer_rc.tcl]
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Sort the sinks of clk into flops and SRAM clock pins
set flops {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *lgcp* $master] && ![string match RM_IHPSG13_* $master]} {
    lappend flops $pin
  }
}
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend srams [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
}
if {[llength $flops] == 0 || [llength $srams] == 0} {
  error "clock_arrivals: found [llength $flops] flop and [llength $srams] SRAM clock pins"
}

# Take the latest rising arrival and the worst slew at every sink
proc arrivals {pins} {
  set low 1e9
  set high -1e9
  set slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_arrivals: no arrival at [get_full_name $pin]"
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return [list $low $high $slew]
}
lassign [arrivals $flops] flop_low flop_high flop_slew
lassign [arrivals $srams] sram_low sram_high sram_slew

# Count the tree nets and their widest fanout
set clock_nets 0
set widest 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  set widest [expr {max($widest, $loads)}]
}

set report [open $::env(EPD_REPORT) w]
puts $report "Clock tree of $::env(EPD_ODB)"
puts $report "Corner $::env(EPD_CORNER), parasitics $parasitics, arrivals from the clk port in ns"
puts $report [format "%-10s %6s %8s %8s %8s %10s" group sinks first last spread "slew ns"]
puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %10.3f" flops [llength $flops] $flop_low $flop_high [expr {$flop_high - $flop_low}] $flop_slew]
puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %10.3f" sram [llength $srams] $sram_low $sram_high [expr {$sram_high - $sram_low}] $sram_slew]
puts $report [format "SRAM pins lead the earliest flop by %.3f ns (latest pin) to %.3f ns (earliest pin)" \
  [expr {$flop_low - $sram_high}] [expr {$flop_low - $sram_low}]]
puts $report [format "insertion delay %.3f ns, spread of all sinks %.3f ns" [expr {max($flop_high, $sram_high)}] \
  [expr {max($flop_high, $sram_high) - min($flop_low, $sram_low)}]]
puts $report "$clock_nets clock nets, widest fanout $widest"
puts $report "\nSRAM clock pins"
foreach pin $srams {
  puts $report [format "%-50s %8.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
puts "clock_arrivals: $::env(EPD_CORNER) flops [format %.3f-%.3f $flop_low $flop_high] ns, SRAM [format %.3f-%.3f $sram_low $sram_high] ns"
