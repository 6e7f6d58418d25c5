# Stop command ECO: netlist patch and placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/eco_1_patch.rpt
set report [open $report_file w]

proc eco_fail {message} {
  utl::error FLW 980 "eco_stop: $message"
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { eco_fail "no master $name" }
  return $master
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_is_load {iterm} {
  if {![$iterm isInputSignal]} { return 0 }
  return [expr {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}]
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[eco_is_load $iterm]} { incr count }
  }
  return $count
}

# Record the start: every instance and its place
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts $report "start: [dict size $start] instances"

# Read the patch
set patch_file $::env(EPD_ECO_PATCH)
set stream [open $patch_file]
set lines [split [string trimright [read $stream]] "\n"]
close $stream

# Create the new registers and gates
set added {}
set registers {}
set lines [lsearch -all -inline -not -glob $lines {#*}]
foreach line $lines {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    register - cell {
      lassign $fields kind name master
      if {[$block findInst $name] ne "NULL"} { eco_fail "instance $name exists already" }
      set inst [odb::dbInst_create $block [eco_master $master] $name]
      lappend added $inst
      if {$kind eq "register"} { lappend registers $inst }
    }
    sink - clock - reset - swap {}
    default { eco_fail "unparsed patch line: $line" }
  }
}
puts $report "added: [llength $registers] registers, [expr {[llength $added] - [llength $registers]}] gates"

# Find or make the net that a patch reference names
set ::changed_nets [dict create]
proc eco_net {kind name pin} {
  set block [ord::get_db_block]
  switch -- $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { eco_fail "no net $name" }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { eco_fail "no instance $name" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set base [string map {"\\" "" "\[" "_" "\]" "_" "/" "_" "$" "_"} $name]
        set net [odb::dbNet_create $block "eco_${base}_$pin"]
        $iterm connect $net
      }
    }
    default { eco_fail "unknown reference $kind" }
  }
  dict set ::changed_nets [$net getName] $net
  return $net
}

# Swap the nets on Q and Q_N of the registers that now hold the true value
# in place of the inverted one, ahead of the sinks, which name the pins as
# they are after the swap
set swaps 0
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "swap"} continue
  lassign $fields kind name first second
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name to swap" }
  set a [$inst findITerm $first]
  set b [$inst findITerm $second]
  if {$a eq "NULL" || $b eq "NULL"} { eco_fail "no pins $first and $second on $name" }
  set net_a [$a getNet]
  set net_b [$b getNet]
  foreach iterm [list $a $b] net [list $net_a $net_b] {
    if {$net ne "NULL"} {
      $iterm disconnect
      dict set ::changed_nets [$net getName] $net
    }
  }
  if {$net_b ne "NULL"} { $a connect $net_b }
  if {$net_a ne "NULL"} { $b connect $net_a }
  incr swaps
}
puts $report "swapped: $swaps registers with Q and Q_N exchanged"

# Connect the sinks; a pin's old net is a candidate for the sweep
set swept_candidates {}
set sinks 0
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "sink"} continue
  lassign $fields kind name pin ref_kind ref_name ref_pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "no pin $pin on $name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend swept_candidates $old
    dict set ::changed_nets [$old getName] $old
  }
  $iterm connect [eco_net $ref_kind $ref_name $ref_pin]
  incr sinks
}
puts $report "sinks connected: $sinks"

# Sweep the gates left without load, with the antenna diodes on their nets
set removed {}
set worklist $swept_candidates
while {[llength $worklist] > 0} {
  set next {}
  foreach net $worklist {
    if {[catch {$net getName}]} continue
    if {[eco_loads $net] > 0} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
      }
    }
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} { set busy 1 }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend next $input
        dict set ::changed_nets [$input getName] $input
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
  }
  set worklist $next
}
foreach name [dict keys $::changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset ::changed_nets $name
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::changed_nets $name
  }
}
puts $report "removed: [llength $removed] cells without load"
foreach item $removed {
  puts $report "  removed [lindex $item 0] [lindex $item 1]"
}

# Split the loads of a new net over buffers where they pass the kit's
# fanout limit of eight: synthesis leaves that to the flow's repair, which
# the ECO does not run
set split 0
foreach inst [lrange $added 0 end] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not -exact [lmap other [$net getITerms] {expr {[eco_is_load $other] ? $other : ""}}] ""]
    if {[llength $loads] + [llength [$net getBTerms]] <= 8} continue
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first 7} {
      set buffer [odb::dbInst_create $block [eco_master sg13g2_buf_2] "[$inst getName]_split$index"]
      set out [odb::dbNet_create $block "[$net getName]_split$index"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      foreach load [lrange $loads $first [expr {$first + 6}]] {
        $load disconnect
        $load connect $out
      }
      lappend added $buffer
      dict set ::changed_nets [$out getName] $out
      incr index
      incr split
    }
  }
}
puts $report "fanout: $split buffers split new nets over eight loads"

# Place each new cell at the mean of the pins it meets, and the new
# synchronizers beside UPDATE's and FILL's, in the APB area on pclk
set placed_pins [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $start [$peer getName]] || [$peer getPlacementStatus] ne "NONE"} {
          lassign [eco_center $peer] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
# EPD_ECO_BESIDE lists pairs of a new unit and the existing unit whose first
# stage it goes beside; the slice's reset ECO has none.
set beside {u_stopped_sync u_update_sync u_update_end_sync u_update_sync u_fill_end_sync u_fill_sync}
if {[info exists ::env(EPD_ECO_BESIDE)]} { set beside $::env(EPD_ECO_BESIDE) }
set names [lmap inst [$block getInsts] {$inst getName}]
foreach {new old} $beside {
  set anchor [lindex [lsearch -all -inline -glob $names $old/stage1*] 0]
  if {$anchor eq ""} { eco_fail "no $old first stage to place $new beside" }
  lassign [eco_center [$block findInst $anchor]] anchor_x anchor_y
  foreach inst $added {
    if {[string match $new/* [$inst getName]]} {
      $inst setLocation $anchor_x $anchor_y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { eco_fail "[$inst getName] meets no placed pin" }
}

# Count the sinks of a clock leaf
proc eco_clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Follow a clock pin back through buffers and clock gates to its port
proc eco_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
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

# Pick the nearest net from a list whose driver has room
proc eco_nearest {inst nets limit} {
  lassign [eco_center $inst] x y
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {[eco_loads $net] >= $limit} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    lassign [eco_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Sort the existing scan flops by clock root, with their clock leaves
set leaves [dict create]
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $registers $inst] >= 0} continue
  set clock_pin [$inst findITerm CLK]
  set root [eco_clock_root $clock_pin]
  dict lappend domain_flops $root $inst
  dict set leaves $root [[$clock_pin getNet] getName] 1
}

# Join each new register to a clock leaf of its own clock with fewer than
# eight sinks after it, and to a reset net beside it
foreach line $lines {
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  if {$kind ni {clock reset}} continue
  lassign $fields kind name pin ref_kind ref_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$kind eq "clock"} {
    if {![dict exists $leaves $ref_name]} { eco_fail "no scan flop is clocked from $ref_name" }
    set nets [lmap leaf [dict keys [dict get $leaves $ref_name]] {$block findNet $leaf}]
    set net [eco_nearest $inst $nets 7]
    if {$net eq "NULL"} { eco_fail "no leaf of $ref_name has room for $name" }
  } else {
    set nets [lmap name_ [split $ref_name " "] {$block findNet $name_}]
    set net [eco_nearest $inst $nets 8]
    if {$net eq "NULL"} { eco_fail "no reset net has room for $name" }
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

# Give the new registers a scan-enable leaf of their own: every leaf of the
# tree drives its limit of eight pins already. The new buffer hangs on the
# nearest net of the tree's next level with room.
set enable_levels [dict create]
foreach inst [$block getInsts] {
  if {![string match {scan_en_buffer_*} [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  dict set enable_levels [$net getName] $net
}
if {[llength $registers] > 0} {
  set xs [lmap r $registers {lindex [eco_center $r] 0}]
  set ys [lmap r $registers {lindex [eco_center $r] 1}]
  set enable_buffer [odb::dbInst_create $block [eco_master sg13g2_buf_2] scan_en_buffer_eco]
  $enable_buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $enable_buffer setPlacementStatus PLACED
  lappend added $enable_buffer
  set upper [eco_nearest $enable_buffer [dict values $enable_levels] 8]
  if {$upper eq "NULL"} { eco_fail "no net of the scan-enable tree has room for a new leaf" }
  [$enable_buffer findITerm A] connect $upper
  dict set ::changed_nets [$upper getName] $upper
  set enable_net [odb::dbNet_create $block scan_en_eco]
  [$enable_buffer findITerm X] connect $enable_net
  dict set ::changed_nets scan_en_eco $enable_net
  foreach inst $registers {
    [$inst findITerm SCE] connect $enable_net
  }
  puts $report "scan enable: [llength $registers] registers on scan_en_buffer_eco, which hangs on [$upper getName] ([eco_loads $upper] sinks)"
} else {
  puts $report "scan enable: no new register"
}

# Stitch the new registers into a chain of their own clock: each goes in
# after the nearest scan flop of that clock whose successor is of the same
# clock. The STOPPED synchronizer's stages go in as a pair, the second
# shifting from its own D net.
proc eco_scan_next {flop} {
  set net [[$flop findITerm Q] getNet]
  set nets [list $net]
  set qn [[$flop findITerm Q_N] getNet]
  if {$qn ne "NULL"} { lappend nets $qn }
  foreach candidate $nets {
    if {$candidate eq "NULL"} continue
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
  }
  return NULL
}
set units {}
foreach inst $registers {
  set name [$inst getName]
  if {[string match {u_stopped_sync/q*} $name]} continue
  if {[string match {u_stopped_sync/stage1*} $name]} {
    set second [lsearch -inline -glob [lmap r $registers {$r getName}] {u_stopped_sync/q*}]
    lappend units [list $inst [$block findInst $second]]
  } else {
    lappend units [list $inst]
  }
}
foreach unit $units {
  set first [lindex $unit 0]
  set last [lindex $unit end]
  set root [eco_clock_root [$first findITerm CLK]]
  lassign [eco_center $first] x y
  set best NULL
  foreach flop [dict get $domain_flops $root] {
    set next [eco_scan_next $flop]
    if {$next eq "NULL"} continue
    if {[eco_clock_root [[$next getInst] findITerm CLK]] ne $root} continue
    lassign [eco_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
      set best_next $next
    }
  }
  if {$best eq "NULL"} { eco_fail "no chain of $root takes [$first getName]" }
  set shift_net [$best_next getNet]
  $best_next disconnect
  [$first findITerm SCD] connect $shift_net
  if {[llength $unit] == 2} {
    [$last findITerm SCD] connect [[$last findITerm D] getNet]
  }
  set out [[$last findITerm Q] getNet]
  if {$out eq "NULL"} {
    set out [eco_net pin [$last getName] Q]
  }
  $best_next connect $out
  dict set ::changed_nets [$shift_net getName] $shift_net
  dict set ::changed_nets [$out getName] $out
  puts $report "scan: [join [lmap r $unit {$r getName}] {, }] after [$best getName] on the $root chain"
}

# Put a diode beside each gate of the nets that an earlier route of this ECO
# left over the antenna ratio. The route runs in a session of its own, whose
# new cells the splice does not carry back, so its antenna repair has only
# jumpers.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { eco_fail "no sg13g2_antennanp" }
set diode_nets {}
if {[info exists ::env(EPD_ECO_DIODE_NETS)] && $::env(EPD_ECO_DIODE_NETS) ne ""} {
  set stream [open $::env(EPD_ECO_DIODE_NETS)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend diode_nets $line
  }
  close $stream
}
set diodes 0
set missing {}
foreach name $diode_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} continue
    lassign [eco_center [$iterm getInst]] x y
    set diode [odb::dbInst_create $block $diode_master ANTENNA_ECO_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    lappend added $diode
    dict set ::changed_nets $name $net
    incr diodes
  }
}
puts $report "diodes: $diodes beside the gates of [expr {[llength $diode_nets] - [llength $missing]}] nets, [llength $missing] listed nets not in the patched database"
foreach name $missing {
  puts $report "  no net $name"
}

# Join the region that holds a new cell's place
foreach inst $added {
  lassign [eco_center $inst] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

# Take out the fill, legalize the new cells with every other cell locked,
# and put back every fill cell that the new cells leave free
set fillers {}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $added {
  $inst setPlacementStatus FIRM
}
set restored 0
set taken {}
foreach item $fillers {
  lassign $item name master location orient
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set overlap 0
  foreach cell $added {
    set other [$cell getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
    lappend taken $name
    continue
  }
  $inst setPlacementStatus FIRM
  incr restored
}
# Fill the sites that the taken fill cells leave beside the new cells,
# widest cell first
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [eco_master $name]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width}] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set gaps 0
foreach item $fillers {
  lassign $item name master location orient
  if {[lsearch -exact $taken $name] < 0} continue
  lassign $location left bottom
  set right [expr {$left + [[eco_master $master] getWidth]}]
  set top [expr {$bottom + [[eco_master $master] getHeight]}]
  set covered {}
  foreach cell $added {
    set box [$cell getBBox]
    if {[$box yMin] < $top && $bottom < [$box yMax] && [$box xMin] < $right && $left < [$box xMax]} {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set x $left
  foreach span [concat [lsort -integer -index 0 $covered] [list [list $right $right]]] {
    lassign $span span_left span_right
    while {$x < $span_left} {
      set sites [expr {($span_left - $x) / $site_width}]
      foreach choice $fill_masters {
        lassign $choice width fill_master
        if {$width <= $sites} break
      }
      set cell [odb::dbInst_create $block $fill_master FILLER_ECO_$gaps]
      $cell setOrient $orient
      $cell setLocation $x $bottom
      $cell setPlacementStatus FIRM
      incr gaps
      set x [expr {$x + $width * $site_width}]
    }
    set x [expr {max($x, $span_right)}]
  }
}
puts $report "fill: $gaps fill cells added in the gaps beside the new cells"
check_placement
puts $report "fill: $restored of [llength $fillers] fill cells put back, [llength $taken] taken by new cells"
foreach name $taken {
  puts $report "  removed $name fill"
}

# Check that every new register has its own clock and a full set of pins
foreach inst $registers {
  foreach pin {CLK D RESET_B SCD SCE Q} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { eco_fail "[$inst getName]/$pin is unconnected" }
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { eco_fail "[$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
  }
}

# Report each new register's clock root, the widest clock leaf and the
# changed nets
global_connect
puts $report "registers:"
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "clock"} continue
  lassign $fields kind name pin ref_kind rtl_clock
  set root [eco_clock_root [[$block findInst $name] findITerm CLK]]
  set leaf [[[$block findInst $name] findITerm CLK] getNet]
  puts $report "  $name clock root $root, RTL clock $rtl_clock, leaf [$leaf getName] with [eco_clock_sinks $leaf] sinks"
  if {$root ne $rtl_clock} { eco_fail "$name is clocked from $root, not $rtl_clock" }
}
set widest 0
dict for {root nets} $leaves {
  foreach name [dict keys $nets] {
    set widest [expr {max($widest, [eco_clock_sinks [$block findNet $name]])}]
  }
}
puts $report "widest clock leaf: $widest sinks"
set changed_list [lsort [dict keys $::changed_nets]]
puts $report "changed nets: [llength $changed_list]"
set stream [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
puts $stream "# Generated by flow/epd_engine/eco_stop_patch.tcl: nets whose pins the stop ECO changed"
foreach name $changed_list {
  puts $stream $name
  puts $report "  $name"
}
close $stream
close $report
orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb
puts "eco_stop: [llength $added] cells added, [llength $removed] removed, [llength $changed_list] changed nets; see $report_file"

# Take the wires off the changed nets and write the DEF that the routing
# session holds every other net from
foreach name $changed_list {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $::env(RESULTS_DIR)/eco_1_patch.def

# List the new cells, which the routing session reaches
set stream [open $::env(RESULTS_DIR)/eco_new_cells.txt w]
puts $stream "# Generated by flow/epd_engine/eco_stop_patch.tcl: cells that the stop ECO added"
foreach inst $added {
  puts $stream [$inst getName]
}
close $stream
