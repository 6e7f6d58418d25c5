# Scan flop replacement

# Swap every flop for its scan twin before the grid is built; scan_replace
# crashes on IHP once the power grid exists.
scan_replace

set block [ord::get_db_block]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}
puts "scan: $scan_flops scan flops, $plain_flops plain flops left"
