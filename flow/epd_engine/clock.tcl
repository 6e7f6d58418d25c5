# Clock trunk and trees of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_7_scan.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master sg13g2_buf_16

proc epd_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 961 "no master $name" }
  return $master
}

proc epd_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name each new buffer after the net that it drives, with a suffix, since a
# netlist may not use one name for an instance and a net.
proc epd_add_buffer {name master net_in x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [epd_master $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc epd_output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# Align the top registers to the middle of the slice's flop window, at the
# slew that the trunk gives the slice pin. Aligned to the middle of the
# model's window, which begins at the slice's SRAM clock pins and assumes an
# ideal edge, the top's flops of run r19 arrived 0.161 ns ahead of the
# slices' earliest flops.
source [file join [file dirname [info script]] slice_window.tcl]

# Take the slices and the SRAMs off the clk port net
set clk_net [[$block findBTerm clk] getNet]
set slice_pins {}
set sram_pins {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "epd_slice"} {
    lappend slice_pins $iterm
  } elseif {[string match RM_IHPSG13_* [$master getName]]} {
    lappend sram_pins $iterm
  }
}
if {[llength $slice_pins] != 4 || [llength $sram_pins] != 3} {
  utl::error FLW 963 "clk reaches [llength $slice_pins] slices and [llength $sram_pins] SRAMs, expected 4 and 3"
}
foreach iterm [concat $slice_pins $sram_pins] {
  $iterm disconnect
}

# Trunk geometry: a row just above the slices' edge fences
set fence_top 0
foreach region [$block getRegions] {
  if {![string match slice*_edge [$region getName]]} continue
  foreach box [$region getBoundaries] { set fence_top [expr {max($fence_top, [$box yMax])}] }
}
set trunk_y [expr {$fence_top + round(4.0 * $dbu)}]
set slice_pins [lsort -command {apply {{a b} {
  expr {[lindex [epd_pin_center $a] 0] - [lindex [epd_pin_center $b] 0]}
}}} $slice_pins]
set pin_x [lmap iterm $slice_pins {lindex [epd_pin_center $iterm] 0}]
set centre_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]
set port_x [[[$block findBTerm clk] getBBox] xMin]
set root_y [expr {[$core yMax] - round(6.0 * $dbu)}]

# Build the trunk as an H of equal branches down to the slice clock pins
set root [epd_add_buffer clk_trunk_root $trunk_master $clk_net $port_x $root_y]
set split [epd_add_buffer clk_trunk_split $trunk_master [epd_output_net $root] $centre_x $trunk_y]
set trunk [list $root $split]
foreach side {west east} arm_x [list $west_x $east_x] {
  set repeat [epd_add_buffer clk_trunk_${side}_repeat $trunk_master [epd_output_net $split] \
    [expr {($centre_x + $arm_x) / 2.0}] $trunk_y]
  set arm [epd_add_buffer clk_trunk_${side} $trunk_master [epd_output_net $repeat] $arm_x $trunk_y]
  lappend trunk $repeat $arm
}
for {set p 0} {$p < 4} {incr p} {
  set arm [$block findInst [expr {$p < 2 ? "clk_trunk_west_buffer" : "clk_trunk_east_buffer"}]]
  set leaf [epd_add_buffer clk_trunk_slice$p $trunk_master [epd_output_net $arm] [lindex $pin_x $p] $trunk_y]
  [lindex $slice_pins $p] connect [epd_output_net $leaf]
  lappend trunk $leaf
}

# Taps for the top's own registers, one beside each slice leaf, so that
# each tree covers the strip above its slice. A single tree across the
# 4.2 mm strip was 19 buffers deep and spread its sinks over 1.3 ns.
set strip_y [expr {($root_y + $trunk_y) / 2}]
set taps {}
for {set p 0} {$p < 4} {incr p} {
  set leaf [$block findInst clk_trunk_slice${p}_buffer]
  lappend taps [epd_add_buffer clk_top$p $trunk_master [[$leaf findITerm A] getNet] [lindex $pin_x $p] $strip_y]
}
set bounds [list [expr {($centre_x + $west_x) / 2.0}] $centre_x [expr {($centre_x + $east_x) / 2.0}]]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} continue
  lassign [epd_pin_center $iterm] x y
  set p 0
  foreach bound $bounds {
    if {$x >= $bound} { incr p }
  }
  $iterm disconnect
  $iterm connect [epd_output_net [lindex $taps $p]]
}

# Legalize the trunk and hold it in place
detailed_placement
foreach inst [concat $trunk $taps] {
  $inst setPlacementStatus FIRM
  puts [format "clock: %-20s at %8.2f %8.2f" [$inst getName] {*}[lmap value [epd_pin_center [$inst findITerm X]] {expr {$value / double($dbu)}}]]
}

# Trees below the four top taps, apb_pclk and each pclk clock gate
set tree_nets [list clk_top0 clk_top1 clk_top2 clk_top3 apb_pclk]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock: building trees on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -apply_ndr none

# Find the leaf buffers of the top tree and the nets above them
proc epd_tree_leaves {net_name} {
  set leaves {}
  set frontier [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [epd_output_net $inst]
        if {$output eq "NULL"} continue
        set drives_flops 0
        foreach load [$output getITerms] {
          if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} { set drives_flops 1 }
        }
        if {$drives_flops} { lappend leaves $inst } else { lappend next $output }
      }
    }
    set frontier $next
  }
  return $leaves
}

# Hang each SRAM on a copy of the nearest leaf buffer, driven from the same
# net, so that it is clocked with the registers at its pins.
set leaves [concat {*}[lmap net {clk_top0 clk_top1 clk_top2 clk_top3} {epd_tree_leaves $net}]]
puts "clock: top tree has [llength $leaves] leaf buffers"
set sram_index 0
foreach iterm $sram_pins {
  lassign [epd_pin_center $iterm] sram_x sram_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} continue
    lassign [epd_pin_center [$leaf findITerm A]] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 964 "no leaf buffer with room for [[$iterm getInst] getName]" }
  set buffer [epd_add_buffer clk_sram[incr sram_index] [[$best getMaster] getName] [[$best findITerm A] getNet] \
    $sram_x [expr {$sram_y - round(4.0 * $dbu)}]]
  $iterm connect [epd_output_net $buffer]
  puts [format "clock: %s hangs beside %s, %.0f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Measure the arrival of a set of pins at one corner. Both corners are
# loaded, so the late arrival is the slow corner's and the early one the
# fast corner's.
proc epd_arrivals {pins {corner slow}} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend values $arrival }
  }
  if {[llength $values] == 0} { utl::error FLW 965 "no clock arrival on [llength $pins] pins" }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] [llength $values]]
}

proc epd_top_flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} continue
    if {[get_property $cell ref_name] eq "epd_slice"} continue
    lappend pins $pin
  }
  return $pins
}

# Put buffers ahead of an input pin
proc epd_pad {iterm count label} {
  set block [ord::get_db_block]
  lassign [epd_pin_center $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set source [$iterm getNet]
    $iterm disconnect
    set name clk_delay_${label}_[incr ::delay_count]
    set pad [epd_add_buffer $name sg13g2_buf_4 $source $x [expr {$y + round(3.78 * [$block getDbUnitsPerMicron])}]]
    $iterm connect [epd_output_net $pad]
  }
}
set delay_count 0

# Register clock pins of one clock that a net reaches through the tree
proc epd_branch_pins {net_name} {
  set pins {}
  set frontier [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [$inst getName]/CLK]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Delay whichever side is early until a branch arrives with its reference.
# One pad is measured first, and the rest are added in one step.
proc epd_balance {label branch_net reference early_input late_input} {
  set pad_delay 0.0
  for {set round 0} {$round < 4} {incr round} {
    set mean [lindex [epd_arrivals [epd_branch_pins $branch_net]] 1]
    set target [uplevel #0 $reference]
    set offset [expr {$target - $mean}]
    puts [format "clock: %s arrives at %.3f ns against %.3f ns, offset %.3f ns" $label $mean $target $offset]
    if {abs($offset) < 0.05} return
    if {$round > 0} { set pad_delay [expr {abs($offset - $::last_offset) / max($::last_count, 1)}] }
    set count [expr {$pad_delay > 0 ? max(1, int(round(abs($offset) / $pad_delay))) : 1}]
    epd_pad [expr {$offset > 0 ? $early_input : $late_input}] $count $label
    set ::last_offset $offset
    set ::last_count $count
    detailed_placement
    estimate_parasitics -placement
  }
}

# Arrival of the slice registers above slice p, through its leaf and latency
proc epd_slice_reference {p corner} {
  set pin [get_pins u_slice$p/clk]
  set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
  lassign [epd_slice_flop_window $corner $slew] first last
  return [expr {[lindex [epd_arrivals $pin $corner] 1] + ($first + $last) / 2.0}]
}

# Take the last pad off a quarter, next to its tap
proc epd_unpad {tap} {
  set input [$tap findITerm A]
  set pad [[[$input getNet] getFirstOutput] getInst]
  if {![string match clk_delay_* [$pad getName]]} { return 0 }
  set source [[$pad findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $source
  return 1
}

# Move a quarter's first pad, or its tap, one trunk level up
proc epd_retap {tap} {
  set first [$tap findITerm A]
  while {1} {
    set driver [[[$first getNet] getFirstOutput] getInst]
    if {![string match clk_delay_* [$driver getName]]} break
    set first [$driver findITerm A]
  }
  if {![string match clk_trunk_*_buffer [$driver getName]]} { return 0 }
  set upper [[$driver findITerm A] getNet]
  $first disconnect
  $first connect $upper
  puts "clock: [$tap getName] now taps [$upper getName]"
  return 1
}

# Align the top registers of each quarter with the slice below it at both
# corners. A quarter is delayed with pads ahead of its tap. A late quarter
# loses pads or moves its tap one trunk level up, and the slice leaves are
# never padded, so that the four slice pins stay together.
proc epd_align_quarter {p} {
  set block [ord::get_db_block]
  set tap [$block findInst clk_top${p}_buffer]
  set pad_delay [dict create]
  set last {}
  for {set round 0} {$round < 6} {incr round} {
    set offsets [dict create]
    foreach corner {slow fast} {
      set mean [lindex [epd_arrivals [epd_branch_pins clk_top$p] $corner] 1]
      set target [epd_slice_reference $p $corner]
      dict set offsets $corner [expr {$target - $mean}]
      puts [format "clock: region%d %s arrives at %.3f ns against %.3f ns, offset %.3f ns" $p $corner \
        $mean $target [dict get $offsets $corner]]
    }
    if {abs([dict get $offsets slow]) < 0.05 && abs([dict get $offsets fast]) < 0.05} return

    # Learn the delay of one pad at each corner from the last change
    if {[llength $last] == 2} {
      lassign $last count previous
      foreach corner {slow fast} {
        set step [expr {abs([dict get $offsets $corner] - [dict get $previous $corner]) / $count}]
        if {$step > 0.005} { dict set pad_delay $corner $step }
      }
    }
    # Take the pad count that leaves the smaller offset at the worse corner,
    # since one pad delays the fast corner less than the slice does
    if {[dict size $pad_delay] == 2} {
      set count 0
      set best [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
      for {set trial -12} {$trial <= 24} {incr trial} {
        set worst [expr {max(abs([dict get $offsets slow] - $trial * [dict get $pad_delay slow]), \
          abs([dict get $offsets fast] - $trial * [dict get $pad_delay fast]))}]
        if {$worst < $best - 0.01} {
          set best $worst
          set count $trial
        }
      }
    } elseif {[dict get $offsets slow] > 0 && [dict get $offsets fast] > 0} {
      set count 1
    } elseif {[dict get $offsets slow] < 0 && [dict get $offsets fast] < 0} {
      set count -1
    } else {
      set count 0
    }
    if {$count == 0} return

    if {$count > 0} {
      epd_pad [$tap findITerm A] $count region$p
      set last [list $count $offsets]
    } else {
      set removed 0
      while {$removed < -$count && [epd_unpad $tap]} { incr removed }
      if {$removed > 0} {
        set last [list $removed $offsets]
      } elseif {[epd_retap $tap]} {
        set last {}
      } else {
        puts "clock: region$p stays late, its tap is at the trunk root"
        return
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set p 0} {$p < 4} {incr p} {
  epd_align_quarter $p
}

# Bring the free pclk registers to the gated ones. The tree builder feeds
# the clock gates and the free registers from separate buffers on apb_pclk.
proc epd_gated_reference {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend pins {*}[epd_branch_pins [[[$inst findITerm GCLK] getNet] getName]]
    }
  }
  return [lindex [epd_arrivals $pins] 1]
}

set pclk_roots {}
foreach iterm [[$block findNet apb_pclk] getITerms] {
  if {[$iterm isInputSignal]} { lappend pclk_roots $iterm }
}
set regs_root ""
set gates_root ""
# Follow a chain of delay buffers that the builder may put ahead of the
# register tree
foreach iterm $pclk_roots {
  set output [epd_output_net [$iterm getInst]]
  while {$output ne "NULL" && [$output getName] ne "apb_pclk_regs"} {
    set loads {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set output [epd_output_net [[lindex $loads 0] getInst]]
  }
  if {$output eq "NULL"} continue
  if {[$output getName] eq "apb_pclk_regs"} { set regs_root $iterm } else { set gates_root $iterm }
}
if {[llength $pclk_roots] != 2 || $regs_root eq "" || $gates_root eq ""} {
  set seen [lmap iterm $pclk_roots {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  utl::error FLW 966 "apb_pclk feeds [llength $pclk_roots] pins ($seen), expected the roots of the register and the gate trees"
}
epd_balance pclk_free apb_pclk_regs epd_gated_reference $regs_root $gates_root

# Tie the supplies of the new clock cells
# global_connect skips dont_touch cells (ODB-0383), so the trunk must be tied
# before it is marked. The routed top had 156 trunk supply pins on no net.
global_connect

# Keep repair off the trunk
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|delay|top|sram)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[epd_output_net $inst] getName]]
  }
}

# Read the port budgets again against the built tree, then repair
set ::clock_tree_built 1
source $::env(EPD_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report arrivals and spreads at both corners
set report [open $::env(REPORTS_DIR)/4_clock.rpt w]
puts $report "Clock arrival, placement parasitics, late at the slow corner and early at the fast corner"
for {set p 0} {$p < 4} {incr p} {
  puts $report [format "Region %d aligned to the flop middle of u_slice%d at %.3f ns (slow) and %.3f ns (fast)" \
    $p $p [epd_slice_reference $p slow] [epd_slice_reference $p fast]]
}
puts $report [format "%-28s %-5s %7s %8s %8s %8s %8s" group corner pins min mean max spread]
set groups [list \
  "clk top flops" [epd_top_flop_pins clk] \
  "clk top SRAM pins" [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"] \
  "clk slice pins" [get_pins {u_slice*/clk}]]
for {set p 0} {$p < 4} {incr p} {
  lappend groups "clk u_slice$p/clk" [get_pins u_slice$p/clk] "clk region$p flops" [epd_branch_pins clk_top$p]
}
lappend groups "pclk flops" [epd_top_flop_pins pclk]
foreach {group pins} $groups {
  foreach corner {slow fast} {
    lassign [epd_arrivals $pins $corner] low mean high count
    set line [format "%-28s %-5s %7d %8.3f %8.3f %8.3f %8.3f" $group $corner $count $low $mean $high [expr {$high - $low}]]
    puts $report $line
    puts "clock: $line"
  }
}
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
