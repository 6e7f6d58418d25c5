# Scan enable buffer tree

source $::env(EPD_COMMON_DIR)/serpentine.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# The kit's Liberty allows a fanout of 8.
set fanout 8

# Start behind the port buffer when there is one
set root [[$block findBTerm scan_en] getNet]
set port_loads [$root getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    set root [[$port_buffer findITerm X] getNet]
  }
}

# Gather the clock gates already on the net and every scan flop
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set gates [llength $sinks]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SCE]
  if {[$iterm getNet] ne "NULL"} {
    error "scan_enable: SCE of [$inst getName] is already on [[$iterm getNet] getName]"
  }
  lappend sinks $iterm
}
puts "scan_enable: [llength $sinks] loads, $gates of them clock gates, behind [$root getName]"

# Group the loads by place in eights, level by level, up to the root
set level 0
set stripe_um 30.0
set buffers 0
while {[llength $sinks] > $fanout} {
  set items [lmap iterm $sinks {list $iterm {*}[instance_centre [$iterm getInst]]}]
  set order [serpentine_order $items $stripe_um]
  set next {}
  for {set start 0} {$start < [llength $order]} {incr start $fanout} {
    set group [lrange $order $start [expr {$start + $fanout - 1}]]
    set index "${level}_[llength $next]"
    set net [odb::dbNet_create $block "scan_en_net$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer$index"]
    [$buffer findITerm X] connect $net
    set x 0.0
    set y 0.0
    foreach item $group {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      set x [expr {$x + [lindex $item 1] / [llength $group]}]
      set y [expr {$y + [lindex $item 2] / [llength $group]}]
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  puts "scan_enable: level $level has [llength $next] buffers"
  set sinks $next
  set stripe_um [expr {$stripe_um * 3}]
  incr level
}

# Hang the top of the tree on the root
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $root
}
global_connect
puts "scan_enable: $buffers buffers in $level levels"
