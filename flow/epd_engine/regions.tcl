# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78

proc epd_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Find the flops whose D or Q meets exactly one slice's data pins
set owner [dict create]
for {set p 0} {$p < 4} {incr p} {
  set slice [$block findInst u_slice$p]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {clk rst_n scan_mode scan_en}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isSequential]} continue
      if {[[$other getMTerm] getName] ni {D Q Q_N}} continue
      dict lappend owner [$inst getName] $p
    }
  }
}
set edge_flops [dict create]
dict for {name slices} $owner {
  if {[llength [lsort -unique $slices]] == 1} { dict set edge_flops $name [lindex $slices 0] }
}

# Collect the fan-in of a set of flops up to the next flops. Only cells whose
# names match the expression are entered, so a cone stays inside one unit.
proc epd_fanin {flops pattern} {
  set cells [dict create]
  set frontier {}
  foreach inst $flops { lappend frontier [$inst findITerm D] }
  while {[llength $frontier] > 0} {
    set next {}
    foreach iterm $frontier {
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $cells $name] || ![regexp $pattern $name]} continue
        dict set cells $name $inst
        if {[epd_sequential $inst]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# Trace each slice's share of the rectangle mask. The column flops of
# u_rect_unit that load slice p's row mask registers, and the column
# multiplexers in front of them, are kept over slice p, so that the registered
# column decode runs along the strip instead of the 400 mask bits.
set share [dict create]
for {set p 0} {$p < 4} {incr p} {
  set seeds {}
  dict for {name q} $edge_flops {
    if {$q == $p} { lappend seeds [$block findInst $name] }
  }
  set columns {}
  dict for {name inst} [epd_fanin $seeds {^(u_rect_unit/|[^/]*$)}] {
    if {[[$inst getMaster] isSequential] && [string match {u_rect_unit/mask\\\[*} $name]} {
      lappend columns $inst
    }
  }
  dict for {name inst} [epd_fanin $columns {^u_rect_unit/}] {
    if {[epd_sequential $inst] && [lsearch -exact $columns $inst] < 0} continue
    dict lappend share $name $p
  }

  # Take the path between the column flops and the row mask registers too
  dict for {name inst} [epd_fanin $seeds {^[^/]*$}] {
    if {[epd_sequential $inst]} continue
    dict lappend share $name $p
  }
  puts "epd: u_slice$p takes [llength $columns] mask column flops"
}

# Assign every cell that serves one slice alone
set members [dict create]
set area [dict create]
for {set p 0} {$p < 4} {incr p} {
  dict set members $p {}
  dict set area $p 0.0
}
dict for {name slices} [dict merge [dict map {name p} $edge_flops {list $p}] $share] {
  set slices [lsort -unique $slices]
  if {[llength $slices] != 1} continue
  set inst [$block findInst $name]
  set master [$inst getMaster]
  dict lappend members $slices $inst
  dict set area $slices [expr {[dict get $area $slices] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Fence each slice's cells into rows over its north edge. The depth follows
# from their area at EPD_EDGE_DENSITY, so that repair buffers and the antenna
# diodes still fit, and is never less than EPD_EDGE_ROWS.
for {set p 0} {$p < 4} {incr p} {
  set box [[$block findInst u_slice$p] getBBox]
  set width [expr {[$box getDX] / double($dbu)}]
  set rows [expr {int(ceil([dict get $area $p] / ($width * $row_height * $::env(EPD_EDGE_DENSITY))))}]
  set rows [expr {max($rows, $::env(EPD_EDGE_ROWS))}]
  set height [expr {round(($::env(EPD_HALO_Y_UM) + $rows * $row_height) * $dbu)}]
  set region [odb::dbRegion_create $block slice${p}_edge]
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $height}]
  set group [odb::dbGroup_create $region slice${p}_edge]
  foreach inst [dict get $members $p] {
    $group addInst $inst
  }
  puts [format "epd: region slice%d_edge holds %d cells of %.0f um2 in %d rows" $p \
    [llength [dict get $members $p]] [dict get $area $p] $rows]
}
set shared 0
dict for {name slices} $owner {
  if {[llength [lsort -unique $slices]] > 1} { incr shared }
}
puts "epd: $shared flops serve more than one slice and stay free"

# Guide the sequencer, the rectangle unit and the APB registers during global
# placement only (release_guides.tcl), so that repair and clock buffers can
# later go anywhere. No guide may cover a macro, because global placement
# spreads the members of a guide over the fixed macros inside it.
set core [$block getCoreArea]
set edge_top 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { set edge_top [expr {max($edge_top, [$box yMax])}] }
}
set guide_height [expr {([$core yMax] - $edge_top) / double($dbu)}]
set halo_x [expr {round($::env(EPD_HALO_X_UM) * $dbu)}]
set wave ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_wave_table/* [$inst getName]]} { set wave [$inst getBBox] }
}
if {$wave eq ""} { utl::error FLW 924 "no waveform table macro" }

# Collect the free cells of a unit
proc epd_unit {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    lappend cells $inst
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return [list $cells $area]
}

proc epd_guide {name cells area x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  puts [format "epd: %s holds %d cells of %.0f um2 in x = %.0f to %.0f um, y = %.0f to %.0f um" $name \
    [llength $cells] $area [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Put the sequencer just west of the waveform table, in the middle of the
# strip, where its row count reaches the mask decode and all four slices
set density $::env(EPD_GUIDE_DENSITY)
lassign [epd_unit {^u_sequencer/}] sequencer_cells sequencer_area
set x1 [expr {[$wave xMin] - $halo_x}]
set x0 [expr {$x1 - round($sequencer_area / $density / $guide_height * $dbu)}]
epd_guide sequencer_guide $sequencer_cells $sequencer_area $x0 $edge_top $x1 [$core yMax]

# Stack the APB registers over the rectangle unit east of the table, so that
# the 576 descriptor bits between them run up and down, not across the strip
lassign [epd_unit {^u_rect_unit/}] rect_cells rect_area
lassign [epd_unit {^u_apb_regs/}] apb_cells apb_area
set x0 [expr {[$wave xMax] + $halo_x}]
set x1 [expr {$x0 + round(($rect_area + $apb_area) / $density / $guide_height * $dbu)}]
if {$x1 > [$core xMax]} { utl::error FLW 925 "the rectangle and APB guides end beyond the core" }
set split [expr {$edge_top + round(($rect_area / ($rect_area + $apb_area)) * $guide_height * $dbu)}]
epd_guide rect_guide $rect_cells $rect_area $x0 $edge_top $x1 $split
epd_guide apb_guide $apb_cells $apb_area $x0 $split $x1 [$core yMax]
