# Scan flop replacement

# Swap the flops before the grid is built; scan_replace crashes on IHP once the
# power grid exists.
scan_replace

# Count what is left unswapped
set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
puts "epd: $scan_flops scan flops, $plain_flops plain flops left"
if {$plain_flops > 0} {
  utl::error FLW 921 "$plain_flops flops have no scan twin"
}

# Give the stronger scan flop to every register that drives a heavy slice
# input. The slice view lumps its own routed input wire into the pin, up to
# 0.36 pF on some row_mask pins at the slow corner, which is over the 0.3 pF
# limit of sg13g2_sdfrbp_1 before any top wire is added. A pin counts as heavy
# from 0.2 pF, which leaves a third of that limit to the top's wire and loads.
set liberty [open $::env(EPD_SLICE_ABSTRACT)/epd_slice_slow.lib]
set pins [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*capacitance : ([0-9.]+);} [read $liberty]]
close $liberty
if {[llength $pins] == 0} { utl::error FLW 922 "no input pin capacitance in epd_slice_slow.lib" }
set heavy {}
foreach {all name capacitance} $pins {
  if {$capacitance >= 0.2} { lappend heavy $name }
}

# Swap the drivers of those pins on every slice
set strong [[ord::get_db] findMaster sg13g2_sdfrbp_2]
set sized 0
foreach slice [[ord::get_db_block] getInsts] {
  if {[[$slice getMaster] getName] ne "epd_slice"} continue
  foreach name $heavy {
    set net [[$slice findITerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
        $inst swapMaster $strong
        incr sized
      }
    }
  }
}
puts "epd: $sized registers on [llength $heavy] heavy slice pins take sg13g2_sdfrbp_2"
