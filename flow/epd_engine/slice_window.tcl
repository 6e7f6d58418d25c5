# Slice flop window from its Liberty view

# Return the earliest and latest flop arrival after the slice clock pin at
# one corner, for a given slew at the pin: late arrivals at the slow corner,
# early ones at the fast corner. The model's own window, from
# min_clock_tree_path to max_clock_tree_path, begins at the slice's SRAM
# clock pins and assumes an ideal edge, so the window comes from the view's
# comments (flow/common/abstract.tcl), read at input slews of 0 and 0.2 ns
# and interpolated. On r18's slice a slew of 0.13 ns at the pin, as the
# top's trunk gives it, delays the flops by 0.065 ns at the slow corner.
proc epd_slice_flop_window {corner slew} {
  set liberty [open $::env(EPD_SLICE_ABSTRACT)/epd_slice_$corner.lib]
  set text [read $liberty]
  close $liberty
  set kind [expr {$corner eq "slow" ? "late" : "early"}]
  foreach at {0 0.2} {
    set pattern "Clock sinks at input slew $at ns: flops \[0-9\]+ late (\[-0-9.\]+) to (\[-0-9.\]+) early (\[-0-9.\]+) to (\[-0-9.\]+)"
    if {![regexp $pattern $text -> late_first late_last early_first early_last]} {
      utl::error FLW 967 "no flop window at an input slew of $at ns in the comments of epd_slice_$corner.lib"
    }
    set first($at) [set ${kind}_first]
    set last($at) [set ${kind}_last]
  }
  set share [expr {$slew / 0.2}]
  return [list [expr {$first(0) + $share * ($first(0.2) - $first(0))}] \
               [expr {$last(0) + $share * ($last(0.2) - $last(0))}]]
}
