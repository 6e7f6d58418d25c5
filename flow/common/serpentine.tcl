# Serpentine order of placed items

# Sort items {object x y} into stripes of the given height from north to
# south, west to east in the first stripe and back in the next.
proc serpentine_order {items stripe} {
  set rows {}
  foreach item $items {
    dict lappend rows [expr {int(floor([lindex $item 2] / $stripe))}] $item
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Return the centre of an instance in microns
proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
