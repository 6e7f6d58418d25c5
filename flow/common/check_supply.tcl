# Supply connection check
#
# Run as: EPD_ODB=db.odb [EPD_BREAK=instance] openroad -no_init -exit check_supply.tcl
# EPD_BREAK disconnects one instance's supply pins first, to see the check fail.

read_db $::env(EPD_ODB)
set block [ord::get_db_block]
puts "check_supply: reading $::env(EPD_ODB)"

# Break one connection on request
if {[info exists ::env(EPD_BREAK)]} {
  set victim [$block findInst $::env(EPD_BREAK)]
  if {$victim eq "NULL"} {
    puts "FAIL check_supply: no instance $::env(EPD_BREAK) to disconnect"
    exit 1
  }
  foreach iterm [$victim getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
  puts "check_supply: disconnected the supply pins of $::env(EPD_BREAK)"
}

# Count supply pins that reach no supply net
set loose {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "check_supply: $pins supply pins of instances"

# Check that each supply net is one grid that reaches its pins
set failed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -error_file /dev/null} message]} {
    puts "check_supply: [$net getName]: $message"
    set failed 1
  }
}

if {[llength $loose] > 0} {
  puts "FAIL check_supply: [llength $loose] supply pins unconnected, first [lindex $loose 0]"
  exit 1
}
if {$failed} {
  puts "FAIL check_supply: check_power_grid failed"
  exit 1
}
puts "PASS check_supply"
