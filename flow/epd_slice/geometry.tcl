# Slice macro column

# Return the core height and, for each bank from south to north, its name,
# orientation and lower edge above the core, all snapped to whole rows.
proc slice_stack {targets macro_height row_height} {
  set gap [dict get $targets macro_gap_um]
  set channels [dict get $targets channels_um]
  set stack [dict get $targets macros stack]
  set snap {{value row} {expr {ceil($value / $row - 1e-6) * $row}}}

  set spaces [list [dict get $channels south] $gap [dict get $channels central] $gap]
  set y 0.0
  set placed {}
  foreach entry $stack space $spaces {
    set y [apply $snap [expr {$y + $space}] $row_height]
    lappend placed [list [dict get $entry bank] [dict get $entry orientation] $y]
    set y [expr {$y + $macro_height}]
  }
  set height [apply $snap [expr {$y + [dict get $channels north]}] $row_height]
  return [list $height $placed]
}
