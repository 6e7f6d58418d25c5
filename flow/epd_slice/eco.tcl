# Routed slice ECO, as at the top, with the slice's own clock steps

# The flop window of the clock rebalance. The flops of both levels must lie
# within 0.4 ns, and the top's own flops (0.296 ns apart in run r19) are
# aligned to the middle of this window, so the slice keeps its flops to
# 0.30 ns. In r18 the rebalance at 0.36 ns left them 0.357 ns apart, with
# 98% of them within 0.276 ns.
set ::env(EPD_ECO_CLOCK_WINDOW) 0.30

# SRAM clock pins against the earliest flop
#
# The specification has each bank's clock pin 0 to 0.2 ns ahead of the
# slice's earliest flop. The clock stage (flow/epd_slice/clock.tcl) sets a
# lead of 0.1 ns on placement parasitics, but run r18 measured 0.14 to 0.24 ns
# at the slow corner and 0.07 to 0.08 ns at the fast one on the routed
# slice. Two causes, read on r18's build at the clock stage, global route and
# sign-off extraction:
# - Each bank's branch ends in a wire of 400 to 730 um to a repeater beside
#   the bank. Placement parasitics make that stage 0.06 ns slower at the slow
#   corner than the routed wire (u_state0: 0.374 against 0.317 ns), while the
#   flops' branches, whose long wires end in loaded leaf buffers, lose less.
# - The banks' branches are chains of unloaded sg13g2_buf_16 delay buffers
#   (0.100 ns slow, 0.044 ns fast each), and the flops' branches loaded
#   buffers (0.110 to 0.136 ns slow, 0.046 to 0.052 ns fast). Over 2 ns of
#   insertion the banks' branches run 2.31 times faster at the fast corner
#   and the flops' 2.37 times, so a lead of 0.24 ns slow is only 0.08 ns
#   fast, and any delay added to a bank's branch takes about 2.5 times more
#   off the slow lead than off the fast one.
#
# The trim is therefore made here, on routed and extracted arrivals at both
# corners: the last cell before each bank's clock pin and the one before it,
# when it drives nothing else, are resized, each pair of sizes timed on the
# extracted wires (a resized cell keeps its nets), and the pair that leaves
# the lead nearest 0.1 ns at the worse corner is kept. The slow arrival is
# the latest (arrival_max_rise) and the fast one the earliest
# (arrival_min_rise) with both corners loaded, as in the top's trunk
# alignment.
set ::eco_sram_target 0.1
set ::eco_sram_last_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}
set ::eco_sram_feed_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc eco_sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"]
}

# The earliest flop clock arrival at each corner, clock gates and banks left out
proc eco_sram_earliest_flop {} {
  if {![info exists ::eco_sram_flops]} {
    set ::eco_sram_flops {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match *lgcp* $master] && ![string match RM_IHPSG13_* $master]} {
        lappend ::eco_sram_flops $pin
      }
    }
  }
  return [list [::tcl::mathfunc::min {*}[lmap pin $::eco_sram_flops {get_property $pin arrival_max_rise}]] \
               [::tcl::mathfunc::min {*}[lmap pin $::eco_sram_flops {get_property $pin arrival_min_rise}]]]
}

# A bank clock pin's lead over the earliest flop at the slow and fast corners
proc eco_sram_lead {pin} {
  lassign [eco_sram_earliest_flop] slow fast
  return [list [expr {$slow - [get_property $pin arrival_max_rise]}] [expr {$fast - [get_property $pin arrival_min_rise]}]]
}

proc eco_sram_error {leads} {
  lassign $leads slow fast
  return [expr {max(abs($slow - $::eco_sram_target), abs($fast - $::eco_sram_target))}]
}

# The buffer that drives a pin, when it drives that pin alone
proc eco_sram_sole_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {[eco_clock_cell $cell] ne "buffer"} {
    return ""
  }
  return $cell
}

# Resize the last cells of each bank's branch; returns 1 when a size changed
proc eco_sram_trim {} {
  set changed 0
  foreach pin [eco_sram_clock_pins] {
    set last [eco_sram_sole_driver $pin]
    if {$last eq ""} {
      puts "eco: [get_full_name $pin] is not driven by a buffer of its own, left as it is"
      continue
    }
    set feed [eco_sram_sole_driver [get_pins -of_objects $last -filter "direction == input"]]
    set cells [list $last]
    set choices [list $::eco_sram_last_cells]
    if {$feed ne ""} {
      lappend cells $feed
      lappend choices $::eco_sram_feed_cells
    }
    set was [lmap cell $cells {get_property $cell ref_name}]
    set now [eco_sram_lead $pin]
    set best $was
    set best_leads $now
    set best_error [expr {[eco_sram_error $now] - 0.01}]
    # Every pair of sizes, or every size of the last cell alone
    set trials [lmap size [lindex $choices 0] {list $size}]
    if {[llength $cells] == 2} {
      set trials {}
      foreach a [lindex $choices 0] {
        foreach b [lindex $choices 1] {
          lappend trials [list $a $b]
        }
      }
    }
    foreach trial $trials {
      foreach cell $cells size $trial {
        replace_cell $cell $size
      }
      set leads [eco_sram_lead $pin]
      if {[eco_sram_error $leads] < $best_error} {
        set best $trial
        set best_leads $leads
        set best_error [eco_sram_error $leads]
      }
    }
    foreach cell $cells size $best {
      replace_cell $cell $size
    }
    if {$best eq $was} {
      puts [format "eco: %s leads %.3f ns slow, %.3f ns fast; no other size brings it nearer %.2f ns" \
        [get_full_name $pin] {*}$now $::eco_sram_target]
      continue
    }
    set nets {}
    foreach cell $cells {
      set db_inst [sta::sta_to_db_inst $cell]
      # A larger cell may overlap its neighbours, so the legalizer may move it
      $db_inst setPlacementStatus PLACED
      foreach iterm [$db_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          lappend nets [$iterm getNet]
        }
      }
    }
    global_connect
    eco_edit [format "%s: %s resized to %s, lead from %.3f/%.3f to about %.3f/%.3f ns (slow/fast)" \
      [get_full_name $pin] [join [lmap cell $cells {get_full_name $cell}] ", "] [join $best ", "] \
      {*}$now {*}$best_leads] [lsort -unique $nets]
    set changed 1
  }
  return $changed
}

# The level's clock alignment and its correction, called by routed_eco.tcl
proc eco_level_clock {} {
  eco_level_clock_report
  return [eco_sram_trim]
}

proc eco_level_clock_correct {} {
  return [eco_sram_trim]
}

# Write each bank's lead at both corners to the log and the report
proc eco_level_clock_report {} {
  set report [open $::env(REPORTS_DIR)/6_1_eco_timing.rpt a]
  foreach pin [eco_sram_clock_pins] {
    set line [format "SRAM clock %s: lead over the earliest flop %.3f ns slow, %.3f ns fast" \
      [get_full_name $pin] {*}[eco_sram_lead $pin]]
    puts "eco: $line"
    puts $report $line
  }
  close $report
}

source [file join [file dirname [info script]] .. common routed_eco.tcl]
