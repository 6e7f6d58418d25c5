# Routed slice ECO

# Keep the flops within 0.30 ns, so that the top's own flops, aligned to the
# middle of this window, stay inside it
set ::env(EPD_ECO_CLOCK_WINDOW) 0.30

# Bank clock lead over the earliest flop
# The clock stage sets 0.1 ns on placement parasitics, which routing moved to
# 0.14 to 0.24 ns at the slow corner in r18 (runs/r20_clock_plan.rst). The
# last two cells of each bank's branch are sized here on the extracted wires
# instead, each pair timed at both corners, and the pair that leaves the lead
# nearest 0.1 ns at the worse corner is kept. The slow arrival is the latest
# and the fast one the earliest with both corners loaded.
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
