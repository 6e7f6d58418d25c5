# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep each region to a few rows over its slice, so that the rest of the
# channel stays open to the overlay buffers' pin logic. Other cells may not
# enter a region.
set region_height [expr {round(($::env(EPD_HALO_Y_UM) + $::env(EPD_EDGE_ROWS) * 3.78) * $dbu)}]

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

# Fence each slice's own flops into the channel above it
set shared 0
for {set p 0} {$p < 4} {incr p} {
  set box [[$block findInst u_slice$p] getBBox]
  set region [odb::dbRegion_create $block slice${p}_edge]
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $region_height}]
  set group [odb::dbGroup_create $region slice${p}_edge]
  set members 0
  dict for {name slices} $owner {
    if {[llength [lsort -unique $slices]] == 1 && [lindex $slices 0] == $p} {
      $group addInst [$block findInst $name]
      incr members
    }
  }
  puts "epd: region slice${p}_edge holds $members flops"
}
dict for {name slices} $owner {
  if {[llength [lsort -unique $slices]] > 1} { incr shared }
}
puts "epd: $shared flops serve more than one slice and stay free"
