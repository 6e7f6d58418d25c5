# Scan chains of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set strip_width 60.0

proc epd_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 951 "no master $name" }
  return $master
}

proc epd_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock pin back through buffers and clock gates to its port
proc epd_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Order units in vertical strips, snaking down and up. The chain leaves
# along the upper half and comes back along the lower half, so it ends
# near the scan pins it started from.
proc epd_loop_order {units from_west} {
  set strip [expr {round($::strip_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set ys [lsort -integer [lmap unit $units {lindex $unit 2}]]
  set y_split [lindex $ys [expr {[llength $ys] / 2}]]
  set order {}
  foreach half {upper lower} {
    set strips [dict create]
    foreach unit $units {
      lassign $unit names x y
      if {($half eq "upper") != ($y >= $y_split)} continue
      dict lappend strips [expr {$x / $strip}] $unit
    }
    set keys [lsort -integer [dict keys $strips]]
    if {($half eq "upper") != $from_west} { set keys [lreverse $keys] }
    set down 1
    foreach key $keys {
      set sorted [lsort -integer -index 2 [dict get $strips $key]]
      if {$down} { set sorted [lreverse $sorted] }
      lappend order {*}$sorted
      set down [expr {!$down}]
    }
  }
  return $order
}

# Swap a pin onto another net
proc epd_reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc epd_buffer {name master net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [epd_master $master] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a new cell in the fence that holds its place, if any,
# and move it wholly inside that fence. A buffer left across the fence's edge
# made the legalizer fail on another cell of the same fence in run r18
# (DPL-0017 on u_rect_unit/mask[399], with the fence 51% full).
proc epd_join_region {inst} {
  lassign [epd_center $inst] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        set master [$inst getMaster]
        lassign [$inst getLocation] left bottom
        set left [expr {max([$box xMin], min($left, [$box xMax] - [$master getWidth]))}]
        set bottom [expr {max([$box yMin], min($bottom, [$box yMax] - [$master getHeight]))}]
        $inst setLocation $left $bottom
        return
      }
    }
  }
}

# Sort the scan flops by clock
set flops [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [epd_clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    utl::error FLW 952 "[$inst getName] is clocked from '$root', neither clk nor apb_pclk"
  }
  dict lappend flops $root $inst
}
puts "scan: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops apb_pclk]] pclk flops"

# Keep each synchronizer's first stage right ahead of the flop it feeds,
# so that no chain ends on a first stage. That flop shifts from its own D
# net, so the first stage still feeds one flop only.
proc epd_flop_loads {net} {
  set loads {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend loads $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return $loads
}

set follower [dict create]
foreach clock {clk apb_pclk} {
  foreach inst [dict get $flops $clock] {
    if {![string match *stage1* [$inst getName]]} continue
    set loads {}
    foreach pin {Q Q_N} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { lappend loads {*}[epd_flop_loads $net] }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 953 "synchronizer stage [$inst getName] feeds [llength $loads] flops"
    }
    dict set follower [$inst getName] [lindex $loads 0]
  }
}
puts "scan: [dict size $follower] synchronizer first stages"

proc epd_units {insts} {
  set second [dict create]
  dict for {first next} $::follower { dict set second [$next getName] 1 }
  set units {}
  foreach inst $insts {
    if {[dict exists $second [$inst getName]]} continue
    set members [list $inst]
    if {[dict exists $::follower [$inst getName]]} { lappend members [dict get $::follower [$inst getName]] }
    lappend units [list $members {*}[epd_center $inst]]
  }
  return $units
}

# Split the clk flops into a west and an east chain of equal length
set clk_units [lsort -integer -index 1 [epd_units [dict get $flops clk]]]
set half [expr {[llength $clk_units] / 2}]
set chains [dict create]
dict set chains 8 [epd_loop_order [lrange $clk_units 0 [expr {$half - 1}]] 0]
dict set chains 9 [epd_loop_order [lrange $clk_units $half end] 1]
dict set chains 10 [epd_loop_order [epd_units [dict get $flops apb_pclk]] 0]

# Put each pclk chain end nearest its pins
set pclk_units [dict get $chains 10]
set pin_x [[[$block findBTerm {scan_in[10]}] getBBox] xMin]
set xs [lsort -integer [lmap unit $pclk_units {lindex $unit 1}]]
if {$pin_x > [lindex $xs [expr {[llength $xs] / 2}]]} {
  dict set chains 10 [epd_loop_order [epd_units [dict get $flops apb_pclk]] 1]
}

# Stitch each chain from its input buffer to its output buffer
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# Generated by flow/epd_engine/scan_chains.tcl: one line per scan flop, chain number then instance"
set buffer_y [expr {round(($core_y1 - 5.0) * $dbu)}]
dict for {chain units} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Buffer the input port
  set in_x [[$scan_in getBBox] xMin]
  set net [odb::dbNet_create $block scan_chain${chain}_in]
  epd_buffer scan_in${chain}_buffer sg13g2_buf_2 [$scan_in getNet] $net $in_x $buffer_y

  # Link every flop to the one before it
  set count 0
  foreach unit $units {
    foreach inst [lindex $unit 0] {
      if {$inst eq [lindex $unit 0 1]} { set net [[$inst findITerm D] getNet] }
      epd_reconnect [$inst findITerm SCD] $net
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block scan_chain${chain}_q[incr count]]
      }
      set net [$q getNet]
      puts $order_file "$chain [$inst getName]"
    }
  }

  # Drop the tie that the RTL left on the output and buffer it
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      utl::error FLW 954 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  epd_buffer scan_out${chain}_buffer sg13g2_buf_2 $net $out_net [[$scan_out getBBox] xMin] $buffer_y
  puts "scan: chain $chain holds [llength [join [lmap unit $units {lindex $unit 0}]]] flops"
}
close $order_file

# Buffer a port held by case analysis as a tree of fanout 8. Neither port
# buffering nor repair_design touches such a net, and scan_en broke the slew
# limit at placement without one.
proc epd_fanout_tree {port_name pins} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  set sinks {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Group the sinks by eights along the strip order, one buffer a group
  set level 0
  while {[llength $sinks] > 8} {
    set master [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_8"}]
    set ordered [epd_loop_order [lmap sink $sinks {list [list [lindex $sink 0]] {*}[lrange $sink 1 2]}] 1]
    set drivers {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      set group [lrange $ordered $first [expr {$first + 7}]]
      set x 0
      set y 0
      foreach member $group {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set index [llength $drivers]
      set net [odb::dbNet_create $block ${port_name}_${level}_$index]
      set inst [odb::dbInst_create $block [epd_master $master] ${port_name}_buffer_${level}_$index]
      [$inst findITerm X] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      epd_join_region $inst
      foreach member $group {
        [lindex $member 0 0] connect $net
      }
      lappend drivers [list [$inst findITerm A] $x $y]
    }
    puts "scan: $port_name level $level has [llength $drivers] $master"
    set sinks $drivers
    incr level
  }

  # Root buffer at the port
  set root [odb::dbInst_create $block [epd_master sg13g2_buf_16] ${port_name}_root]
  [$root findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block ${port_name}_tree]
  [$root findITerm X] connect $net
  $root setLocation [[$port getBBox] xMin] $::buffer_y
  $root setPlacementStatus PLACED
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
}

# Every scan enable pin: the port's loads and each scan flop's SCE
set enables [[[$block findBTerm scan_en] getNet] getITerms]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SCE]
    if {[$iterm getNet] eq "NULL"} { lappend enables $iterm }
  }
}
puts "scan: [llength $enables] scan enable pins"
epd_fanout_tree scan_en $enables

# scan_mode reaches 9 pins, one over the fanout limit
epd_fanout_tree scan_mode [[[$block findBTerm scan_mode] getNet] getITerms]

# Connect the supplies of the new cells and legalize them
global_connect
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_7_scan.odb
