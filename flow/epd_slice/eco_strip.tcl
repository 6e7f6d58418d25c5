# Slice reset ECO: the patched slice without its signal and clock wiring
#
# The route of the reset ECO routes every net again, clock nets included, as
# release 1.1's own route stage did, on the patched placement. This session
# takes the wiring off every net that is not a supply and takes out the fill
# cells, so that the detailed route's antenna repair finds sites beside the
# gates; the final stage fills the free sites again. Cells, the clock tree's
# cells and the power grid stay as the patch left them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco_0_start.sdc
set block [ord::get_db_block]

set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

set fill_masters $::env(FILL_CELLS)
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$stripped == 0 || $removed == 0} {
  utl::error FLW 987 "eco_strip: found no wiring ($stripped) or no fill cell ($removed) to take out"
}
puts "eco_strip: wiring taken off $stripped nets, $removed fill cells taken out"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
