# Slice port budgets from flat timing
#
# For every port of every slice, the outside share of the cycle as flat timing
# sees it at the slow corner in functional mode: for an input, its latest
# arrival at the slice pin less the slice's mean register clock arrival; for an
# output, the period plus that mean, less the latest required time at the pin.
# These are the figures that the slice SDC sets as -max budgets against
# at_mean_arrival. The table goes to build/scripts/port_budget/budgets.csv and
# the worst share of each port group, with the budget it gives, to the log.

source [file join [file dirname [info script]] flat_design.tcl]

set mode [flat_setting FLAT_MODE func]
set corner slow
set margin 0.2
flat_read port_budget $mode $corner
set folder $flat_root/build/scripts/port_budget
set tag ${mode}_$corner
file mkdir $folder

# Port groups as the slice SDC names them
set groups {
  registered_inputs {frame_start row_read row_arm row_mask[*] force_arm wave_length[*] wave_valid wave_index[*]
    wave_data[*] load_valid load_bank[*] load_addr[*] load_data[*] fill_start fill_gray[*]}
  registered_outputs {fill_busy line_taken line_early frame_early active}
  reset {rst_n}
  line_start {line_start}
  panel_outputs {drive[*] drive_valid}
}
set period [get_property [get_clocks clk] period]

# Mean late clock arrival at the registers of each slice
set means {}
dict for {clock pins} [::clock_arrival::latencies] {
  if {$clock ne "clk"} continue
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    if {![regexp {^(u_slice\d)/} $name -> slice]} continue
    dict for {c seconds} $corners {
      dict lappend means $slice [sta::time_sta_ui $seconds]
    }
  }
}
foreach slice $flat_slices {
  if {![dict exists $means $slice]} {
    error "no register clock arrival in $slice"
  }
  set values [dict get $means $slice]
  set mean($slice) [expr "([join $values +]) / [llength $values]"]
  puts [format "port_budget: %s mean clock arrival %.3f ns over %d registers" $slice $mean($slice) [llength $values]]
}

proc pin_worst {pin what} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $pin ${what}_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
    }
  }
  return $worst
}

proc pin_required {pin} {
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($arrival) < 1e6 && abs($slack) < 1e6} {
      set required [expr {$arrival + $slack}]
      set worst [expr {$worst eq "" ? $required : min($worst, $required)}]
    }
  }
  return $worst
}

set table [open $folder/budgets_$tag.csv w]
puts $table "slice,port,group,direction,share_ns"
set failures {}
dict for {group patterns} $groups {
  set worst ""
  set worst_pin ""
  set unconstrained 0
  foreach slice $flat_slices {
    foreach pattern $patterns {
      set pins [get_pins -quiet $slice/$pattern]
      if {[llength $pins] == 0} {
        lappend failures "$slice/$pattern matches no pin"
        continue
      }
      foreach pin $pins {
        # A slice pin is hierarchical, so its timing is read at the leaf pins
        # inside the slice: the loads of an input, the driver of an output.
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        set leaves {}
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
          set leaf_name [get_full_name $leaf]
          if {![string match $slice/* $leaf_name] || [get_property $leaf is_hierarchical]} continue
          if {[get_property $leaf direction] eq $direction} { lappend leaves $leaf }
        }
        if {[llength $leaves] == 0} {
          lappend failures "$name has no leaf pin inside the slice"
          continue
        }
        set share ""
        foreach leaf $leaves {
          if {$direction eq "input"} {
            set arrival [pin_worst $leaf arrival]
            if {$arrival eq ""} continue
            set value [expr {$arrival - $mean($slice)}]
          } else {
            set required [pin_required $leaf]
            if {$required eq ""} continue
            set value [expr {$period + $mean($slice) - $required}]
          }
          set share [expr {$share eq "" ? $value : max($share, $value)}]
        }
        if {$share eq ""} { incr unconstrained; continue }
        puts $table "$slice,$name,$group,$direction,[format %.4f $share]"
        if {$worst eq "" || $share > $worst} {
          set worst $share
          set worst_pin $name
        }
      }
    }
  }
  if {$worst eq ""} {
    lappend failures "$group has no timed pin"
    continue
  }
  set budget [expr {ceil(($worst + $margin) * 10.0) / 10.0}]
  puts [format "port_budget: %-18s worst share %6.3f ns at %s, budget with %.1f ns margin %.1f ns, %d pins untimed" \
    $group $worst $worst_pin $margin $budget $unconstrained]
  puts "RESULT budget $group $worst $budget"
}
close $table
if {[llength $failures]} {
  foreach failure $failures { puts "port_budget: $failure" }
  puts "FAIL port_budget: [llength $failures] problems"
  exit 1
}
puts "PASS port_budget"
