# Slice strap check

# Stop if a core strap crosses a slice on the slice's own TopMetal1. pdngen cuts
# the straps only where the abstract declares TopMetal1 obstructions.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "epd_slice"} continue
  set area [$inst getBBox]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] \
            && [$box yMax] > [$area yMin]} {
          utl::error FLW 941 "a [$net getName] strap on TopMetal1 crosses [$inst getName]"
        }
      }
    }
  }
}
puts "epd: no core strap crosses a slice on TopMetal1"
