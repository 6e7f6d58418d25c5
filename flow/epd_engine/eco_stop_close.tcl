# Stop command ECO: timing, electrical and antenna closure on the routed top
#
# Runs on the spliced route of the ECO (eco_2_route.odb) and writes
# eco_3_close.odb, which the final stage (eco_stop_repair.tcl) reads. It
# uses the routed ECO's procedures (flow/common/timing_eco.tcl): the block
# is extracted as sign-off extracts it, cells are inserted or resized, and
# only the nets that changed are routed again, every other wire kept.
#
# Every routed cell stays where it is, since the ECO's sign-off freezes the
# placement and the clock tree of release 1.1's routed top: no clock step
# runs, a new cell is placed by the legalizer with every other cell fixed, and
# a cell that the setup repair resizes keeps its new size only where the
# larger cell fits in its own sites and the free sites to its right.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_0_start.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common timing_eco.tcl]
file delete $::env(REPORTS_DIR)/6_1_eco_timing.rpt
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set block [ord::get_db_block]
set db [ord::get_db]

proc close_fail {message} {
  utl::error FLW 987 "eco_close: $message"
}

# The slices' master from the LEF of the views that the ECO reads. The
# database of release 1.1's routed top carries the slice abstract that it was
# read with; the LEF of the slice's reset ECO differs in its obstructions. The
# LEF is read as a library of its own name, the four slices take its master
# (same pins), and the old library goes.
set slice_lef $::env(EPD_ECO_SLICE_LEF)
if {![file exists $slice_lef]} {
  close_fail "no slice LEF $slice_lef"
}
set old_lib [$db findLib epd_slice]
if {$old_lib ne "NULL"} {
  set copy $::env(RESULTS_DIR)/epd_slice_eco.lef
  file copy -force $slice_lef $copy
  read_lef -library $copy
  set new_lib [$db findLib epd_slice_eco]
  if {$new_lib eq "NULL"} {
    close_fail "the slice LEF was not read"
  }
  set new_master [$new_lib findMaster epd_slice]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "epd_slice"} {
      if {![$inst swapMaster $new_master]} {
        close_fail "[$inst getName] does not take the new slice master"
      }
      incr swapped
    }
  }
  if {$swapped != 4} {
    close_fail "$swapped slices took the new master, not 4"
  }
  odb::dbLib_destroy $old_lib
  file delete $copy
  puts "eco_close: the four slices take the master of $slice_lef"
}

# The instance that overlaps a cell's rectangle in DBU, or ""
proc close_overlap {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] &&
        [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      return [$other getName]
    }
  }
  return ""
}

# Repair setup misses at the slow corner by resizing on the extracted
# parasitics. A resized cell keeps its origin and orientation; where its new
# size overlaps a neighbour it goes back to its old size.
proc close_repair_setup {margin tag} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  eco_read_spef $tag
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      close_fail "the setup repair added $name, which it was not to do"
    }
    set was [dict get $before $name]
    set now [[$inst getMaster] getName]
    if {$was eq $now} continue
    set blocker [close_overlap $inst]
    if {$blocker ne ""} {
      if {![$inst swapMaster [[ord::get_db] findMaster $was]]} {
        close_fail "$name does not go back to $was"
      }
      puts "eco_close: $name stays $was, since $now would overlap $blocker"
      continue
    }
    eco_edit "$name: $was resized to $now in place, setup" [close_inst_nets $inst]
    incr kept
  }
  eco_read_spef $tag
  return $kept
}

proc close_inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# Diodes on the nets that break the antenna rule, placed by the legalizer
# with every other cell fixed, in up to three rounds, each routing only the
# nets that got one
proc close_antennas {end_iteration} {
  for {set round 1} {$round <= 3} {incr round} {
    set faults [check_antennas]
    puts "eco_close: antenna round $round, $faults nets with antenna faults"
    if {$faults == 0} {
      return
    }
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
      }
    }
    repair_antennas -iterations 1 -ratio_margin 10
    foreach net $held {
      $net setDoNotTouch 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          eco_edit "[[$iterm getNet] getName]: diode [$inst getName] added" [list [$iterm getNet]]
        }
      }
    }
    if {[dict size $::eco_nets] == 0} {
      return
    }
    eco_reroute $end_iteration
  }
}

# Write the database and time it on a new extraction
proc close_extract {tag title} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  eco_extract_apart $tag 6_1_eco.odb
  eco_report $title
}

# Fill comes out first, so that new cells find sites
remove_fillers
eco_freeze
close_extract before "Routed, extracted"

# Slew and capacitance misses at the slow corner, with 3% more wire
# capacitance than extracted: a buffer beside the driver
eco_repair_electrical before 0.03
set latest before
if {[dict size $::eco_nets] > 0} {
  eco_reroute $end_iteration
  close_extract electrical "After the electrical repair"
  set latest electrical
}

# Setup and hold, then the antennas, in up to three rounds while either
# slack is under 0.02 ns at the slow or fast corner
for {set round 1} {$round <= 3} {incr round} {
  set setup [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  if {$setup >= 0.02 && $hold >= 0.02 && ($round > 1 || [check_antennas] == 0)} break
  if {$setup < 0.02} {
    close_repair_setup 0.05 $latest
  }
  if {$hold < 0.02} {
    eco_freeze
    eco_repair_hold 0.05
  }
  if {[dict size $::eco_nets] > 0} {
    eco_reroute $end_iteration
  }
  close_antennas $end_iteration
  close_extract close$round "After closing round $round"
  set latest close$round
}

# Fill, then stop on anything left unrouted
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  close_fail "the design has unrouted nets"
}
set report [open $::env(REPORTS_DIR)/6_1_eco_edits.rpt w]
puts $report "[llength $::eco_edits] edits"
puts $report [join $::eco_edits "\n"]
close $report
orfs_write_db $::env(RESULTS_DIR)/eco_3_close.odb
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/eco_*.spef] $::env(RESULTS_DIR)/6_1_eco.odb
