# Flat timing across both levels

source [file join [file dirname [info script]] flat_design.tcl]

# Drive one session per mode and corner
if {![info exists ::env(FLAT_MODE)]} {
    puts "flat_timing: modes $flat_modes, corners $flat_corners"
    lassign [flat_sessions [file normalize [info script]] flat_timing] results failures

    puts [format "flat_timing: %-6s %-5s %-6s %10s %12s" mode corner check "WNS (ns)" "TNS (ns)"]
    set counted 0
    set clears 0
    foreach result $results {
        lassign $result kind mode corner check first second third
        if {$kind eq "slack"} {
            incr counted
            puts [format "flat_timing: %-6s %-5s %-6s %10.3f %12.3f" $mode $corner $check $first $second]
            if {$first < 0} {
                lappend failures "$check $mode $corner WNS [format %.3f $first] ns"
            }
        } elseif {$kind eq "boundary"} {
            puts [format "flat_timing: %-6s %-5s %-6s boundary %-4s worst %8.3f ns, %s" $mode $corner $check $first $second $third]
        } elseif {$kind eq "clear" && $first eq "none"} {
            incr clears
            puts [format "flat_timing: %-6s %-5s %-6s clear path none" $mode $corner $check]
        } elseif {$kind eq "clear"} {
            incr clears
            puts [format "flat_timing: %-6s %-5s %-6s clear path %8.3f ns, %s" $mode $corner $check $first $second]
            if {$first < 0} {
                lappend failures "$check $mode $corner through a clear [format %.3f $first] ns"
            }
        } elseif {$kind eq "worst"} {
            puts [format "flat_timing: %-6s %-5s %-6s worst path %8.3f ns, %s" $mode $corner $check $first $second]
        }
    }
    if {$counted != 2 * [llength $flat_modes] * [llength $flat_corners]} {
        lappend failures "expected setup and hold figures of every mode and corner, found $counted"
    }
    if {$clears != 2 * [llength $flat_modes] * [llength $flat_corners]} {
        lappend failures "expected paths through asynchronous clears in every mode and corner, found $clears"
    }
    flat_finish flat_timing $failures
}

# Time one mode and corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
flat_read flat_timing $mode $corner
set report $flat_out/flat_timing/${mode}_$corner.rpt
file delete $report

set slice_inputs [get_pins -of_objects [get_cells $flat_slices] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells $flat_slices] -filter "direction == output"]
puts "flat_timing: [llength $slice_inputs] slice input pins, [llength $slice_outputs] slice output pins"

foreach {check delay} {setup max hold min} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
        error "no constrained $check path"
    }
    puts "RESULT slack $mode $corner $check $wns $tns"

    # Report the worst paths of the whole design, with their clock arrivals
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
        set worst [lindex $paths 0]
        puts "RESULT worst $mode $corner $check [get_property $worst slack] {[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]}"
    }
    report_checks -path_delay $delay -group_path_count 20 -format end >> $report
    report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -fields {net fanout} -digits 3 >> $report

    # Report the worst paths into and out of the slices
    foreach {direction pins} [list in $slice_inputs out $slice_outputs] {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "RESULT boundary $mode $corner $check $direction inf {no path}"
            continue
        }
        set worst [lindex $paths 0]
        set from [get_full_name [get_property $worst startpoint]]
        set to [get_full_name [get_property $worst endpoint]]
        puts "RESULT boundary $mode $corner $check $direction [get_property $worst slack] {$from -> $to}"
        report_checks -through $pins -path_delay $delay -group_path_count 10 -format end >> $report
        report_checks -through $pins -path_delay $delay -format full_clock_expanded -fields {net fanout} -digits 3 >> $report
    }
}

# Time the resets' assertion through asynchronous clears into the SRAM pins
# and the registers without a clear of their own that feed them. OpenSTA
# leaves the arcs from a clear to Q out by default. Registers that the same
# reset clears are left out, since they are held in reset meanwhile.
report_tns >> $report
report_wns >> $report
set sta_preset_clear_arcs_enabled 1
set clear_pins [get_pins -hierarchical */RESET_B]
set sram_pins [get_pins -hierarchical -filter "direction == input" */u_macro/A_*]
set unreset {}
foreach start [get_fanin -to $sram_pins -startpoints_only -flat] {
    set cell [get_cells -of_objects $start]
    set reset [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B"]
    if {[llength $reset] == 0} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $reset] -filter "direction == output"]
    if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tiehi"} {
        lappend unreset {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}
set targets [concat $sram_pins $unreset]
puts "flat_timing: [llength $clear_pins] asynchronous clear pins, [llength $sram_pins] SRAM input pins, [llength $unreset] registers without a clear that feed them"
if {[llength $sram_pins] == 0 || [llength $unreset] == 0 || [llength $clear_pins] == 0} {
    error "no SRAM input pin, unreset register or asynchronous clear found"
}
# A design whose SRAM pins depend on no clear has no such path. The search
# is then shown to trace clear arcs at all by the worst path through a clear
# to any endpoint, which must exist.
set traced [find_timing_paths -through $clear_pins -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $traced] == 0} {
    error "no path through an asynchronous clear at all: the clear arcs are not traced"
}
set worst [lindex $traced 0]
puts "flat_timing: worst path through a clear to any endpoint [format %.3f [get_property $worst slack]] ns, [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $clear_pins -to $targets -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "RESULT clear $mode $corner $check none {no path}"
        continue
    }
    set worst [lindex $paths 0]
    puts "RESULT clear $mode $corner $check [get_property $worst slack] {[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]}"
    report_checks -through $clear_pins -to $targets -path_delay $delay -group_path_count 10 -format end >> $report
    report_checks -through $clear_pins -to $targets -path_delay $delay -format full_clock_expanded -fields {net fanout} -digits 3 >> $report
}
puts "flat_timing: paths in $report"
puts DONE
