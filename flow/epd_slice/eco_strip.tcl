# Slice reset ECO: the patched slice, its new cells placed again, without its
# signal and clock wiring
#
# The route of the reset ECO routes every net again, clock nets included, as
# release 1.1's own route stage did, on the patched placement. This session
# takes out the fill cells, places the patch's new cells again (below), and
# takes the wiring off every net that is not a supply, so that the detailed
# route's antenna repair finds sites beside the gates; the final stage fills
# the free sites again. Every other cell, the clock tree's cells and the power
# grid stay as the patch left them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco_0_start.sdc
set block [ord::get_db_block]

proc eco_strip_fail {message} {
  utl::error FLW 987 "eco_strip: $message"
}

# Take out the fill
set fill_masters $::env(FILL_CELLS)
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Place the patch's new cells again. The patch put each at the mean of every
# pin that it meets, and a cell on a reset leaf net, whose pins spread over
# the slice, landed hundreds of microns from its register: in run r25 the
# line strobe's new gates stood 900 um from u_strobe/line_q and its input
# buffer, and missed setup by 4.4 ns. Here each new cell goes to the mean of
# the centres of the nets it meets, each net counted once, leaving out nets
# whose other pins span more than 200 um (reset leaves shared by the new
# gates of registers far apart; all of its nets where it has only those), in
# twenty passes, so that a
# chain of new cells settles between its fixed ends. Then the new cells are
# legalized with every other cell locked.
set eco_strip_span [expr {200 * [$block getDbUnitsPerMicron]}]
set new_cells {}
set stream [open $::env(RESULTS_DIR)/eco_new_cells.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set inst [$block findInst $line]
  if {$inst eq "NULL"} { eco_strip_fail "no new cell $line" }
  lappend new_cells $inst
}
close $stream
if {[llength $new_cells] == 0} { eco_strip_fail "no new cell listed" }

proc eco_strip_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set start_place [dict create]
foreach inst $new_cells {
  dict set start_place [$inst getName] [$inst getLocation]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set centres {}
    set all_centres {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        lassign [eco_strip_center $peer] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      if {[llength $xs] == 0} continue
      set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
      lappend all_centres $centre
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span <= $::eco_strip_span} {
        lappend centres $centre
      }
    }
    if {[llength $centres] == 0} { set centres $all_centres }
    if {[llength $centres] == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / double([llength $centres])}]
    set y [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / double([llength $centres])}]
    set box [$inst getBBox]
    $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    $inst setPlacementStatus PLACED
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {1000 400}
check_placement

# Repair the new cones on placement parasitics. The synchronous reset puts
# the reset into the data input of about a hundred registers, whose new
# gates share reset leaves that now run across the slice. Only the new cells
# may change: every other cell is locked and marked do-not-touch, so the
# resizer buffers the new nets and sizes the new gates, and its cells are
# legalized with the others locked.
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [llength [$block getInsts]]
# (repair_design buffers nets of unchanged cells, which the do-not-touch mark forbids)
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 100
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  } elseif {[$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement {1000 400}
check_placement
puts "eco_strip: [expr {[llength [$block getInsts]] - $before}] cells added by the repair of the new cones"
estimate_parasitics -placement
report_worst_slack -max
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set moves {}
foreach inst $new_cells {
  lassign [dict get $start_place [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  $inst setPlacementStatus FIRM
}
puts [format "eco_strip: %d new cells placed again, moved %.1f um at most, %.1f um on average" [llength $new_cells] \
  [tcl::mathfunc::max {*}$moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}]]

set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

if {$stripped == 0 || $removed == 0} {
  utl::error FLW 987 "eco_strip: found no wiring ($stripped) or no fill cell ($removed) to take out"
}
puts "eco_strip: wiring taken off $stripped nets, $removed fill cells taken out"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
