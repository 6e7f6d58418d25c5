# Clock insertion delay and skew

source [file join [file dirname [info script]] flat_design.tcl]

set flop_spread_limit 0.4
set sink_spread_limit 0.7
set sram_lead_limit 0.2
set slice_pin_limit 0.1
set insertion_limit 5.1

# Drive one session per mode and corner
if {![info exists ::env(FLAT_MODE)]} {
    puts "clock_report: modes $flat_modes, corners $flat_corners"
    file delete {*}[glob -nocomplain $flat_out/clock_report/*_trunk.csv]
    lassign [flat_sessions [file normalize [info script]] clock_report] results failures

    puts [format "clock_report: %-6s %-5s %-5s %-14s %6s %8s %8s %8s" mode corner clock group sinks "min ns" "max ns" "spread"]
    set judged 0
    foreach result $results {
        lassign $result kind mode corner clock group count low high
        if {$kind ne "group"} continue
        set spread [expr {$high - $low}]
        set group_low($mode,$corner,$clock,$group) $low
        set group_high($mode,$corner,$clock,$group) $high
        puts [format "clock_report: %-6s %-5s %-5s %-14s %6d %8.3f %8.3f %8.3f" $mode $corner $clock $group $count $low $high $spread]
    }

    # Judge each mode, corner and clock
    foreach key [lsort [array names group_low *,flops]] {
        lassign [split $key ,] mode corner clock
        set base $mode,$corner,$clock
        incr judged
        set spread [expr {$group_high($base,flops) - $group_low($base,flops)}]
        if {$spread > $flop_spread_limit} {
            lappend failures "$mode $corner $clock flop spread [format %.3f $spread] ns over $flop_spread_limit"
        }
        if {[info exists group_low($base,sinks)]} {
            set spread [expr {$group_high($base,sinks) - $group_low($base,sinks)}]
            if {$spread > $sink_spread_limit} {
                lappend failures "$mode $corner $clock spread with SRAM pins [format %.3f $spread] ns over $sink_spread_limit"
            }
            set insertion $group_high($base,sinks)
        } else {
            set insertion $group_high($base,flops)
        }
        if {$insertion > $insertion_limit} {
            lappend failures "$mode $corner $clock insertion [format %.3f $insertion] ns over $insertion_limit"
        }
        set earliest {}
        foreach slice $flat_slices {
            if {[info exists group_low($base,$slice.flops)]} {
                lappend earliest $group_low($base,$slice.flops)
            }
            if {![info exists group_low($base,$slice.sram)]} continue
            set lead [expr {$group_low($base,$slice.flops) - $group_low($base,$slice.sram)}]
            puts [format "clock_report: %-6s %-5s %-5s %s SRAM pins lead the earliest flop by %.3f ns" $mode $corner $clock $slice $lead]
            if {$lead > $sram_lead_limit || $lead < 0} {
                lappend failures "$mode $corner $slice SRAM lead [format %.3f $lead] ns outside 0 to $sram_lead_limit"
            }
        }

        # Compare the slices' earliest flops, which stand for their clock pins
        if {[llength $earliest] > 1} {
            set apart [expr {[::tcl::mathfunc::max {*}$earliest] - [::tcl::mathfunc::min {*}$earliest]}]
            puts [format "clock_report: %-6s %-5s %-5s slices' earliest flops %.3f ns apart" $mode $corner $clock $apart]
            if {$apart > $slice_pin_limit} {
                lappend failures "$mode $corner $clock slices' earliest flops [format %.3f $apart] ns apart, over $slice_pin_limit"
            }
        }
    }
    if {$judged == 0} {
        lappend failures "no clock reached any flop"
    }
    flat_finish clock_report $failures
}

# Measure one mode and corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
flat_read clock_report $mode $corner

# Propagate every clock, also where no tree is built yet, so that the figures are never ideal.
set_propagated_clock [all_clocks]
set table [open $flat_out/clock_report/${mode}_$corner.csv w]
puts $table "clock,group,pin,arrival_ns"

set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    lappend srams [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
}
if {[llength $srams] != 19} {
    error "found [llength $srams] SRAM clock pins, expected 19"
}

foreach clock_object [all_clocks] {
    set clock [get_property $clock_object name]
    set sinks {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        # Leave out the clock gates, and the SRAMs that the timer counts as registers
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match "*lgcp*" $master] && ![string match "RM_IHPSG13_*" $master]} {
            lappend sinks [list flops $pin]
        }
    }
    if {$clock eq "clk"} {
        foreach pin $srams {
            lappend sinks [list sram $pin]
        }
    }

    # Sort each sink into its level and group
    array unset low
    array unset high
    array unset count
    foreach sink $sinks {
        lassign $sink kind pin
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "$clock reaches no arrival at $name"
        }
        set level top
        regexp {^(u_slice[0-3])/} $name -> level
        puts $table "$clock,$level.$kind,$name,$arrival"
        set groups [list $level.$kind $kind sinks]

        # Name each SRAM's macro group too
        if {$kind eq "sram"} {
            foreach {pattern bank} {/u_state[0-9]/ state /u_frame/ frame /u_overlay[0-9]/ overlay /u_wave/ wave} {
                if {[regexp $pattern /$name]} {
                    lappend groups $level.$bank
                }
            }
        }
        foreach group $groups {
            if {![info exists count($group)]} {
                set count($group) 0
                set low($group) $arrival
                set high($group) $arrival
            }
            incr count($group)
            set low($group) [expr {min($low($group), $arrival)}]
            set high($group) [expr {max($high($group), $arrival)}]
        }
    }
    if {![info exists count(flops)]} {
        error "$clock reaches no flop"
    }
    if {$clock eq "clk"} {
        foreach group {top.flops top.sram u_slice0.flops u_slice0.sram u_slice1.flops u_slice1.sram u_slice2.flops u_slice2.sram u_slice3.flops u_slice3.sram} {
            if {![info exists count($group)]} {
                error "clk reaches no sink in group $group"
            }
        }
    }
    foreach group [lsort [array names count]] {
        if {$group eq "sinks" && ![info exists count(sram)]} continue
        puts "RESULT group $mode $corner $clock $group $count($group) $low($group) $high($group)"
    }
}
close $table

# Record the slice clock pins and the trunk arms
# A hierarchical pin carries no arrival, so each slice pin is read at the earliest load of its net inside the slice.
# Every load is listed too (slice_load), so that a comparison can read two layouts at the same load.
set trunk [open $flat_out/clock_report/${mode}_${corner}_trunk.csv w]
puts $trunk "kind,name,pin,arrival_ns"
foreach slice $flat_slices {
    set earliest {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk] -filter "direction == input"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend loads "slice_load,$slice.clk,[get_full_name $pin],$arrival"
            if {$earliest eq {} || $arrival < [lindex $earliest 1]} {
                set earliest [list [get_full_name $pin] $arrival]
            }
        }
    }
    if {$earliest ne {}} {
        puts $trunk "slice_pin,$slice.clk,[join $earliest ,]"
    }
    foreach line [lsort $loads] {
        puts $trunk $line
    }
}
foreach side {west east} {
    set pin [get_pins -quiet clk_trunk_${side}_buffer/X]
    if {[llength $pin] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        puts $trunk "arm,$side,[get_full_name $pin],$arrival"
    }
}
close $trunk
puts DONE
