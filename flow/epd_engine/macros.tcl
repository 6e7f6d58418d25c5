# Slice and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_x 0.48
set row_y 3.78

proc epd_snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc epd_find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc epd_place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "epd: %-40s %-34s at %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Slices along the south edge, u_slice0 at the west end
set slice_width [expr {[[[epd_find_macro u_slice0 epd_slice] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[epd_find_macro u_slice0 epd_slice] getMaster] getHeight] / double($dbu)}]
set slice_pitch [expr {floor(($slice_width + $::env(EPD_CHANNEL_UM)) / $site_x + 1e-6) * $site_x}]
set slice_y [epd_snap $::env(EPD_SOUTH_STRIP_UM) $core_y0 $row_y]
set slice_top [expr {$slice_y + $slice_height}]
for {set p 0} {$p < 4} {incr p} {
  set x [epd_snap [expr {$::env(EPD_EDGE_UM) + $p * $slice_pitch}] $core_x0 $site_x]
  epd_place [epd_find_macro u_slice$p epd_slice] $x $slice_y R0
}

# Overlay buffers at the west end of the north strip, pins down
set overlay0 [epd_find_macro *u_overlay0* RM_IHPSG13_1P_512x32_c2_bm_bist]
set overlay1 [epd_find_macro *u_overlay1* RM_IHPSG13_1P_512x32_c2_bm_bist]
set overlay_width [expr {[[$overlay0 getMaster] getWidth] / double($dbu)}]
set overlay_height [expr {[[$overlay0 getMaster] getHeight] / double($dbu)}]
set overlay_gap [expr {2 * $::env(EPD_HALO_X_UM)}]
set overlay_x0 [epd_snap $::env(EPD_EDGE_UM) $core_x0 $site_x]
set overlay_x1 [epd_snap [expr {$overlay_x0 + $overlay_width + $overlay_gap}] $core_x0 $site_x]
set overlay_y [expr {$core_y1 - $overlay_height}]
epd_place $overlay0 $overlay_x0 $overlay_y R0
epd_place $overlay1 $overlay_x1 $overlay_y R0

# Waveform table just east of the centre, which keeps the clk pin clear
set wave [epd_find_macro *u_wave* RM_IHPSG13_1P_256x32_c2_bm_bist]
set wave_height [expr {[[$wave getMaster] getHeight] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set wave_x [epd_snap [expr {$centre_x + 40.0}] $core_x0 $site_x]
epd_place $wave $wave_x [expr {$core_y1 - $wave_height}] R0
