# Strip cut table of the top

proc cut_fail {message} {
  puts "cut_table: FAIL $message"
  exit 1
}

proc cut_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file [cut_env EPD_ODB ""]
set fastroute_file [cut_env EPD_FASTROUTE $root/flow/epd_engine/fastroute.tcl]
set step [cut_env EPD_CUT_STEP 50]

# Hold a cut to 70% of its tracks by this count. Global routing overflowed on
# the top's strip at 68% to 76% in open cuts and at 62% beside a macro, and
# routed cleanly at 69% and 55%.
set track_use [cut_env EPD_TRACK_USE 0.7]
if {$odb_file eq "" || ![file isfile $odb_file]} { cut_fail "no database '$odb_file' (set EPD_ODB)" }
if {![file isfile $fastroute_file]} { cut_fail "no layer reserve file $fastroute_file" }
puts "cut_table: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Read the global router's reserve per layer
set reserve [dict create]
set handle [open $fastroute_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)\s*$} $line -> layer value]} {
    dict set reserve $layer $value
  }
}
close $handle
if {[dict size $reserve] == 0} { cut_fail "no set_global_routing_layer_adjustment in $fastroute_file" }

# Find the strip between the slices and the core top
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "epd_slice"} {
    if {![$inst isPlaced]} { cut_fail "slice [$inst getName] is not placed" }
    lappend slices $inst
  }
}
if {[llength $slices] == 0} { cut_fail "no placed epd_slice in $odb_file" }
set strip_y0 0
foreach inst $slices { set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}] }
set strip_y1 [$core yMax]
set strip_x0 [$core xMin]
set strip_x1 [$core xMax]
if {$strip_y1 <= $strip_y0} { cut_fail "the slices reach the core top, no strip" }
set strip_height [expr {($strip_y1 - $strip_y0) / $dbu}]
puts [format "cut_table: strip from y = %.2f to %.2f um, %.2f um tall" [expr {$strip_y0 / $dbu}] \
  [expr {$strip_y1 / $dbu}] $strip_height]

# Horizontal routing layers with their tracks in the strip
set layers {}
dict for {name value} $reserve {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { cut_fail "reserve names layer $name, which the technology lacks" }
  if {[$layer getDirection] ne "HORIZONTAL"} {
    puts "cut_table: $name runs [string tolower [$layer getDirection]], no horizontal tracks"
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { cut_fail "no track grid on $name" }
  set tracks {}
  foreach y [$grid getGridY] {
    if {$y >= $strip_y0 && $y <= $strip_y1} { lappend tracks $y }
  }
  if {[llength $tracks] < 2} { cut_fail "no tracks of $name in the strip" }
  set pitch [expr {([lindex $tracks end] - [lindex $tracks 0]) / ([llength $tracks] - 1) / $dbu}]
  lappend layers $name
  dict set layer_tracks $name $tracks
  dict set layer_pitch $name $pitch
  puts [format "cut_table: %-10s %5d tracks in the strip, pitch %.3f um, reserve %.0f%%" $name \
    [llength $tracks] $pitch [expr {100.0 * $value}]]
}
if {[llength $layers] == 0} { cut_fail "no horizontal routing layer among [dict keys $reserve]" }

# Collect what blocks each layer: macro obstructions and power straps
set blocked [dict create]
foreach name $layers { dict set blocked $name {} }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] origin_x origin_y
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { cut_fail "[$inst getName] stands in $orient, which the table does not handle" }
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
    set y0 [$obstruction yMin]
    set y1 [$obstruction yMax]
    if {$orient eq "MX"} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    dict lappend blocked [$layer getName] [list [expr {$origin_x + [$obstruction xMin]}] [expr {$origin_y + $y0}] \
      [expr {$origin_x + [$obstruction xMax]}] [expr {$origin_y + $y1}]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[lsearch -exact $layers [$layer getName]] < 0} continue
      dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Free tracks of a layer at x
proc cut_free_tracks {name x} {
  set spans {}
  foreach box [dict get $::blocked $name] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1} { lappend spans [list $y0 $y1] }
  }
  set free 0
  foreach y [dict get $::layer_tracks $name] {
    set open 1
    foreach span $spans {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return $free
}

# Take the pin box of every signal and clock net that reaches the strip
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set x0 1e18
  set x1 -1e18
  set top -1e18
  set pins 0
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} { cut_fail "[[$iterm getInst] getName] is not placed" }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set top [expr {max($top, [$box yMax])}]
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set top [expr {max($top, [$box yMax])}]
    incr pins
  }
  if {$pins < 2 || $top < $strip_y0} continue
  set unit top
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      regexp {^([^/]+)/} [[$iterm getInst] getName] -> unit
      break
    }
  }
  lappend spans [list $x0 $x1 $unit]
}
if {[llength $spans] == 0} { cut_fail "no net reaches the strip" }
puts "cut_table: [llength $spans] nets reach the strip"

# Count the nets across each cut against the free tracks after the reserve
set lines {}
lappend lines [format "%-9s %6s %s %9s %6s  %s" "x (um)" nets \
  [join [lmap name $layers {format "%9s" $name}] " "] capacity use "largest share by driving unit"]
set busiest {}
for {set x [expr {$strip_x0 + round($step * $dbu)}]} {$x < $strip_x1} {incr x [expr {round($step * $dbu)}]} {
  set count 0
  set units [dict create]
  foreach span $spans {
    lassign $span x0 x1 unit
    if {$x0 < $x && $x1 > $x} {
      incr count
      dict incr units $unit
    }
  }
  set capacity 0.0
  set free_list {}
  set blocked_height 0.0
  foreach name $layers {
    set free [cut_free_tracks $name $x]
    lappend free_list [format "%9d" $free]
    set capacity [expr {$capacity + $free * (1.0 - [dict get $reserve $name])}]
    set blocked_height [expr {$blocked_height + ([llength [dict get $layer_tracks $name]] - $free) \
      * [dict get $layer_pitch $name] / [llength $layers]}]
  }
  set use [expr {$capacity > 0 ? $count / $capacity : 1e9}]
  set shares [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 5]
  lappend lines [format "%9.0f %6d %s %9.0f %5.0f%%  %s" [expr {$x / $dbu}] $count [join $free_list " "] \
    $capacity [expr {100.0 * $use}] $shares]
  if {$busiest eq "" || $count > [lindex $busiest 1]} {
    set busiest [list [expr {$x / $dbu}] $count $capacity $blocked_height]
  }
}
foreach line $lines { puts "cut_table: $line" }

# Derive the strip height that the busiest cut needs at the planned track use
set per_um 0.0
foreach name $layers {
  set per_um [expr {$per_um + (1.0 - [dict get $reserve $name]) / [dict get $layer_pitch $name]}]
}
lassign $busiest busy_x busy_nets busy_capacity busy_blocked
set needed [expr {$busy_nets / ($track_use * $per_um) + $busy_blocked}]
set summary [list \
  [format "busiest cut at x = %.0f um: %d nets against %.0f tracks after the reserve, %.0f%% use" \
    $busy_x $busy_nets $busy_capacity [expr {100.0 * $busy_nets / $busy_capacity}]] \
  [format "tracks after the reserve per um of strip height: %.3f ([join $layers { + }])" $per_um] \
  [format "strip height needed at %.0f%% use: %d / (%.2f x %.3f) + %.1f um blocked = %.1f um, present %.1f um" \
    [expr {100.0 * $track_use}] $busy_nets $track_use $per_um $busy_blocked $needed $strip_height]]
foreach line $summary { puts "cut_table: $line" }

if {[info exists ::env(EPD_REPORT)] && $::env(EPD_REPORT) ne ""} {
  set report [open $::env(EPD_REPORT) w]
  puts $report "Cut table of $odb_file"
  foreach line [concat $lines {{}} $summary] { puts $report $line }
  close $report
}
if {$busy_nets > $busy_capacity} {
  cut_fail [format "%d nets cross x = %.0f um, over the %.0f tracks left after the reserve" \
    $busy_nets $busy_x $busy_capacity]
}
puts "cut_table: done"
