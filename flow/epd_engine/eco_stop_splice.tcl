# Stop command ECO: the new routes in the patched database

# The routes are encoded into the patched database itself, since a database
# read back from DEF loses the design's hierarchy, and sign-off's parasitics
# then no longer find their pins.
read_db $::env(RESULTS_DIR)/eco_1_patch.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc eco_fail {message} {
  utl::error FLW 983 "eco_stop: $message"
}

# Encode the wiring of each rerouted net
set stream [open $::env(EPD_ECO_WIRES)]
set lines [split [read $stream] "\n"]
close $stream
set encoder [odb::new_dbWireEncoder]
set nets 0
set open 0
set layer NULL
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      if {$open} { $encoder end }
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} { eco_fail "no net [lindex $fields 1]" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $encoder begin [odb::dbWire_create $net]
      set open 1
      incr nets
    }
    path {
      set layer [$tech findLayer [lindex $fields 1]]
      if {$layer eq "NULL"} { eco_fail "no layer [lindex $fields 1]" }
      $encoder newPath $layer ROUTED
    }
    point {
      $encoder addPoint {*}[lrange $fields 1 end]
    }
    via {
      set via [$tech findVia [lindex $fields 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $fields 1]]
        if {$via eq "NULL"} { eco_fail "no via [lindex $fields 1]" }
        $encoder addVia $via
      }
    }
    rect {
      $encoder addRect {*}[lrange $fields 1 end]
    }
    default { eco_fail "unparsed wire step: $line" }
  }
}
if {$open} { $encoder end }
odb::delete_dbWireEncoder $encoder
puts "eco_stop: wiring of $nets rerouted nets encoded"
write_db $::env(RESULTS_DIR)/eco_2_route.odb
