# Input diodes before global routing

# The abstract that the top reads carries no antenna figures, so the top
# cannot see the gates behind the slice inputs. Put a diode beside the first
# gate of every input to cover the top's wire to the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master "input_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]$diodes"]
    [$diode findITerm A] connect $net
    set box [$gate getBBox]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect

# Let every legalization of this stage move a cell out of a full channel
# The north channel holds the frame bank registers, their hold cells and the
# north port registers at 65% to 95% of its area, and the stock search window
# (500 sites, 100 rows) found no site for two of them.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    stock_detailed_placement -max_displacement {1000 400} {*}$args
  }
}
detailed_placement
check_placement
puts "antennas: $diodes diodes at the inputs"
