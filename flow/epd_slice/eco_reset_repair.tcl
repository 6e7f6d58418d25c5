# Routed ECO of the slice's reset ECO
#
# Release 1.1's routed ECO (flow/common/routed_eco.tcl) without its clock
# steps: the slice's reset ECO keeps release 1.1's clock tree (its cells,
# sizes, places and sinks, which signoff/epd_slice_reset.toml freezes), so
# neither the banks' clock trim of flow/epd_slice/eco.tcl nor the clock
# rebalance runs here. Hold misses that the whole route left at the banks'
# data pins are delayed in the data path by the routed ECO's hold repair.
#
# The level's own steps run first, in place of the clock trim: the clock's
# root net is routed again on the upper layers, as release 1.1's route had it
# (eco_clock_root, below), and an output port's driver that drives the port
# alone and misses its capacitance limit at the slow corner is sized up; the
# routed ECO's electrical repair can only buffer a driver that has cell
# loads. The larger cell keeps its origin and orientation, and is taken only
# where the sites it adds to the right are free once the fill is out, so that
# no cell moves.

# A window wider than any spread of flop arrivals: the rebalance moves nothing
set ::env(EPD_ECO_CLOCK_WINDOW) 10.0

set ::eco_port_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The instance that overlaps a rectangle in DBU, other than skip, or ""
proc eco_port_overlap {xl yl xh yh skip} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $skip} continue
    set box [$inst getBBox]
    if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
      return [$inst getName]
    }
  }
  return ""
}

# The capacitance limit of a cell's output in the slow corner's standard-cell
# Liberty, read from its text (OpenSTA has no property for it)
proc eco_port_cap_limit {size} {
  if {![info exists ::eco_port_liberty]} {
    set ::eco_port_liberty ""
    foreach lib [get_libs *] {
      set path [get_property $lib filename]
      if {[string match *sg13g2_stdcell_slow* [file tail $path]]} {
        set stream [open $path]
        set ::eco_port_liberty [read $stream]
        close $stream
        break
      }
    }
    if {$::eco_port_liberty eq ""} {
      utl::error FLW 986 "eco: no slow standard-cell Liberty is loaded"
    }
  }
  set start [string first "cell (\"$size\")" $::eco_port_liberty]
  if {$start < 0} {
    set start [string first "cell ($size)" $::eco_port_liberty]
  }
  if {$start < 0 || ![regexp -start $start {max_capacitance\s*:\s*([0-9.]+)} $::eco_port_liberty match limit] || $limit <= 0} {
    utl::error FLW 985 "eco: no capacitance limit of $size in the slow Liberty"
  }
  return $limit
}

# Size up each port-only driver over its capacitance limit; returns 1 when a size changed
proc eco_port_drivers {} {
  utl::teeStringBegin
  report_check_types -max_capacitance -violators -corner slow
  set text [utl::teeStringEnd]
  set changed 0
  set seen {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $line match name limit load]} continue
    if {[lsearch -exact $seen $name] >= 0} continue
    lappend seen $name
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 0} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set was [get_property $cell ref_name]
    set box [$inst getBBox]
    set chosen ""
    foreach size $::eco_port_sizes {
      set master [[ord::get_db] findMaster $size]
      # The new limit in the report's unit, scaled from the Liberty limits of both cells
      set new_limit [expr {$limit * [eco_port_cap_limit $size] / [eco_port_cap_limit $was]}]
      if {$load * 1.2 > $new_limit} continue
      set right [expr {[$box xMin] + [$master getWidth]}]
      set blocker [eco_port_overlap [$box xMin] [$box yMin] $right [$box yMax] $inst]
      if {$blocker ne ""} {
        puts "eco: $name: $size would overlap $blocker"
        continue
      }
      set chosen $size
      break
    }
    if {$chosen eq ""} {
      puts "eco: $name drives only a port, load $load over its limit $limit; no larger driver fits in place"
      continue
    }
    replace_cell $cell $chosen
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    eco_edit [format "%s: %s resized to %s in place, load %s on the port net (limit %s)" \
      $name $was $chosen $load $limit] [lsort -unique $nets]
    set changed 1
  }
  return $changed
}

# The routed ECO's hold repair inserts its cells with the resizer, which
# stops on an inconsistent parasitics state (EST-0104) unless the placement
# estimate was made before the extraction was read, as the setup repair does.
# The closing rounds of routed_eco.tcl can reach the hold repair with only the
# extraction read (run r26, first closing round), so the hold repair makes the
# estimate and reads the latest extraction again before it starts.
proc eco_hold_wrap {} {
  rename ::eco_repair_hold ::eco_repair_hold_routed
  proc ::eco_repair_hold {target} {
    estimate_parasitics -placement
    eco_read_spef $::latest
    eco_repair_hold_routed $target
  }
}

# The clock's root net, from the clk port to the first cells of the tree,
# routed again over Metal5 and TopMetal1. Release 1.1's route had put its
# 900 um run from the port at the slice's north edge down to the tree's
# first buffer on TopMetal1 (916 um, with 369 um of Metal3 and 128 um of
# Metal2); the whole route of the reset ECO took Metal3 and Metal4 (1,780 of
# 2,025 um), which made every clock sink of the slice later by about 0.2 ns
# at the slow corner (run r25: the slices' flops 0.25 ns after the top's).
# A trial on the routed slice of run r26 routed it on TopMetal1 (1,033 um)
# and Metal5 (539 um) with no violation left.
proc eco_clock_root {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 988 "eco: no clk port net"
  }
  set net [$port getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-$::env(MAX_ROUTING_LAYER)
  set ::eco_clock_root_layers 1
  eco_edit "[$net getName]: the clock's root net routed again on Metal5 and TopMetal1" [list $net]
}

# The level's steps, called by routed_eco.tcl after it has sourced
# timing_eco.tcl
proc eco_level_clock {} {
  eco_hold_wrap
  eco_clock_root
  eco_port_drivers
  return 1
}

proc eco_level_clock_correct {} {
  return 0
}

# Called after the first route: every later route takes the flow's layers
# for clock nets again
proc eco_level_clock_report {} {
  if {[info exists ::eco_clock_root_layers]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    unset ::eco_clock_root_layers
  }
}

source [file join [file dirname [info script]] .. common routed_eco.tcl]
