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
