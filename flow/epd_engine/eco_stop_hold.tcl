# Stop command ECO: route the changed nets with every other net held

# This session reads the DEF, since converting wires to special wiring in a
# session read from the database crashed in earlier trials. Every net that
# the patch left alone becomes special, with its wire's shapes as special
# wiring, so that the router sees it as fixed metal and can move none of it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EPD_ECO_DEF)
set block [ord::get_db_block]

proc eco_fail {message} {
  utl::error FLW 981 "eco_stop: $message"
}

# Read the changed nets
set changed [dict create]
set stream [open $::env(EPD_ECO_CHANGED)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set changed $line 1
}
close $stream

# Read the wires' patch rectangles, which the decoder cannot hand to Tcl,
# in the order of each net's wiring in the DEF
set rects [dict create]
set stream [open $::env(EPD_ECO_RECTS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] name rect
  dict lappend rects $name $rect
}
close $stream

# Turn one wire into special wiring: segments with the layer's width and
# their end extensions, vias, and patches
proc eco_hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 0
  }
  set shapes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set previous {}
  set count 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $previous] > 0} {
        lassign $previous px py pext
        set half [expr {$width / 2}]
        if {$py == $y} {
          if {$px <= $x} {
            set box [list [expr {$px - $pext}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]]
          } else {
            set box [list [expr {$x - $extension}] [expr {$y - $half}] [expr {$px + $pext}] [expr {$y + $half}]]
          }
        } elseif {$px == $x} {
          if {$py <= $y} {
            set box [list [expr {$x - $half}] [expr {$py - $pext}] [expr {$x + $half}] [expr {$y + $extension}]]
          } else {
            set box [list [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$py + $pext}]]
          }
        } else {
          eco_fail "diagonal segment on [$net getName]"
        }
        lappend shapes [list box $layer {*}$box]
      }
      set previous [list $x $y $extension]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $previous x y
      lappend shapes [list via $via $x $y]
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
      set width [$layer getWidth]
      set previous [list $x $y [expr {$width / 2}]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set name [$net getName]
      if {![dict exists $::rects $name] || [llength [dict get $::rects $name]] == 0} {
        eco_fail "$name has more patch rectangles than its DEF entry"
      }
      lassign [lindex [dict get $::rects $name] 0] x1 y1 x2 y2
      dict set ::rects $name [lrange [dict get $::rects $name] 1 end]
      lassign $previous x y
      lappend shapes [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {[dict exists $::rects [$net getName]] && [llength [dict get $::rects [$net getName]]] > 0} {
    eco_fail "[$net getName] has fewer patch rectangles than its DEF entry"
  }

  # Release a signal net whose lowest wires cross a new cell or a pin of a
  # changed net, so that the new routes can reach them
  if {[dict exists $::extra_release [$net getName]]} {
    return -1
  }
  if {[$net getSigType] ne "CLOCK"} {
    foreach shape $shapes {
      lassign $shape kind object x1 y1 x2 y2
      if {$kind eq "box" && [$object getName] in {Metal1 Metal2}} {
        set box [list $x1 $y1 $x2 $y2]
      } elseif {$kind eq "via" && [[$object getBottomLayer] getName] eq "Metal1"} {
        set box [list [expr {$x1 - 300}] [expr {$y1 - 300}] [expr {$x1 + 300}] [expr {$y1 + 300}]]
      } else {
        continue
      }
      if {[eco_meets_access {*}$box]} {
        return -1
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object a b c d
    if {$kind eq "box"} {
      odb::dbSBox_create $swire $object $a $b $c $d NONE
    } else {
      odb::dbSBox_create $swire $object $a $b NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return [llength $shapes]
}

# Mark the places that a new route must reach: every new cell, and every pin
# of a changed net, widened by 0.3 um, in buckets of 10 um
set ::bucket 10000
set ::extra_release [dict create]
set ::access [dict create]
proc eco_mark_access {box} {
  lassign $box x1 y1 x2 y2
  set box [list [expr {$x1 - 300}] [expr {$y1 - 300}] [expr {$x2 + 300}] [expr {$y2 + 300}]]
  for {set ix [expr {[lindex $box 0] / $::bucket}]} {$ix <= [lindex $box 2] / $::bucket} {incr ix} {
    for {set iy [expr {[lindex $box 1] / $::bucket}]} {$iy <= [lindex $box 3] / $::bucket} {incr iy} {
      dict lappend ::access "$ix,$iy" $box
    }
  }
}
set stream [open $::env(EPD_ECO_NEW_CELLS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set inst [$block findInst $line]
  if {$inst eq "NULL"} { eco_fail "no new cell $line" }
  set box [$inst getBBox]
  eco_mark_access [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $stream
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { eco_fail "no changed net $name" }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    eco_mark_access [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell whether a box meets a marked place
proc eco_meets_access {x1 y1 x2 y2} {
  for {set ix [expr {$x1 / $::bucket}]} {$ix <= $x2 / $::bucket} {incr ix} {
    for {set iy [expr {$y1 / $::bucket}]} {$iy <= $y2 / $::bucket} {incr iy} {
      if {![dict exists $::access "$ix,$iy"]} continue
      foreach box [dict get $::access "$ix,$iy"] {
        lassign $box cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} { return 1 }
      }
    }
  }
  return 0
}

# Release the nets that earlier rounds of this route found in their
# violations, clock nets among them
if {[info exists ::env(EPD_ECO_EXTRA_RELEASE)] && $::env(EPD_ECO_EXTRA_RELEASE) ne ""} {
  set stream [open $::env(EPD_ECO_EXTRA_RELEASE)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[$block findNet $line] eq "NULL"} { eco_fail "no net $line to release" }
    dict set ::extra_release $line 1
  }
  close $stream
}

# Hold every net that the patch left alone
set held 0
set shapes 0
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set count [eco_hold_net $net]
  if {$count < 0} {
    lappend released [$net getName]
    dict set changed [$net getName] 1
    continue
  }
  incr shapes $count
  incr held
}
puts "eco_stop: $held nets held as special wiring, $shapes shapes"
puts "eco_stop: [llength $released] nets released, since their Metal1 or Metal2 wires cross new cells or changed pins"
set stream [open $::env(EPD_ECO_RELEASED) w]
puts $stream "# Generated by flow/epd_engine/eco_stop_hold.tcl: nets rerouted because their wires cross new cells or changed pins"
foreach name [lsort $released] {
  puts $stream $name
}
close $stream

# Route the changed nets alone
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $changed [$net getName]]} { eco_fail "[$net getName] is neither held nor changed" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr routed
}
puts "eco_stop: $routed changed nets to route"
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_2_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Mend antenna ratios by layer jumpers on the new guides. Diodes would be new
# cells in this session, which the splice does not carry over.
repair_antennas -jumper_only -iterations 3
set end_iteration [expr {[info exists ::env(EPD_ECO_DRT_ITERATIONS)] ? $::env(EPD_ECO_DRT_ITERATIONS) : 64}]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_stop: the detailed route left $violations violations"
set antenna_faults [check_antennas -report_file $::env(REPORTS_DIR)/eco_2_antennas.log]
puts "eco_stop: $antenna_faults rerouted nets break the antenna rule"

# List them for flow/epd_engine/eco_stop_diodes.txt. The report names each
# net on a line "Net: NAME", brackets escaped.
set antenna_nets {}
set stream [open $::env(REPORTS_DIR)/eco_2_antennas.log]
while {[gets $stream line] >= 0} {
  if {[regexp {^Net: (\S+)$} $line -> name]} {
    lappend antenna_nets [string map {\\ {}} $name]
  }
}
close $stream
if {[llength $antenna_nets] != $antenna_faults} {
  eco_fail "check_antennas counted $antenna_faults nets, its report names [llength $antenna_nets]"
}
set stream [open $::env(RESULTS_DIR)/eco_2_antenna_nets.txt w]
puts $stream "# Generated by flow/epd_engine/eco_stop_hold.tcl: rerouted nets over the antenna ratio"
foreach name $antenna_nets {
  puts $stream $name
}
close $stream
set stream [open $::env(RESULTS_DIR)/eco_2_violations.txt w]
puts $stream $violations
close $stream
if {$violations > 0 && ![info exists ::env(EPD_ECO_TRIAL_ROUND)]} {
  eco_fail "the route of the changed nets left $violations violations"
}
write_def $::env(EPD_ECO_ROUTED_DEF)
