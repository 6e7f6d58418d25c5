# Timing exceptions of the top

set self [file normalize [info script]]
set root [file dirname [file dirname $self]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set modes [setting EXCEPTIONS_MODES {func shift}]
set odb [setting EXCEPTIONS_ODB $root/build/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/6_final.odb]
set slice_liberty [setting EXCEPTIONS_SLICE_LIB $root/views/epd_slice/epd_slice_slow.lib]
set helper [setting EXCEPTIONS_HELPER /opt/signoff/sdc.tcl]
set register_clock [setting EXCEPTIONS_CLOCK clk]
set test_ports [setting EXCEPTIONS_TEST_PORTS {scan_mode scan_en}]
set listed_paths [setting EXCEPTIONS_LISTED 10]
set threads [setting EXCEPTIONS_THREADS 2]
set folder [setting EXCEPTIONS_OUT $root/build/scripts/exceptions]

# Drive one session per mode
if {![info exists ::env(EXCEPTIONS_MODE)]} {
    file mkdir $folder
    puts "exceptions: modes $modes, database $odb"
    set failures {}
    set rows {}
    set total_exceptions 0
    set total_timed 0
    set total_under 0
    set total_register 0
    foreach mode $modes {
        set log $folder/$mode.log
        puts "exceptions: $mode, log $log"
        flush stdout
        set ::env(EXCEPTIONS_MODE) $mode
        set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit $self >& $log} message]
        set stream [open $log]
        set lines [split [read $stream] "\n"]
        close $stream
        set found 0
        foreach line $lines {
            if {[regexp {^(Error|\[ERROR)} $line]} {
                puts "exceptions:   $line"
                continue
            }
            if {![string match "RESULT *" $line]} continue
            incr found
            set fields [lrange $line 1 end]
            switch [lindex $fields 0] {
                exception {
                    lassign $fields - - site command sides covered register
                    lappend rows [list $mode $site $command $sides $covered $register]
                    incr total_exceptions
                    incr total_register $register
                }
                case {
                    lassign $fields - - site command object value covered
                    lappend rows [list $mode $site "$command $object $value" "" $covered -]
                    incr total_exceptions
                }
                timed {
                    lassign $fields - - side count
                    incr total_timed $count
                }
                under {
                    lassign $fields - - side count
                    incr total_under $count
                }
                register_path {
                    puts "exceptions:   clk register path under an exception, $mode: [lrange $fields 2 end]"
                }
                problem {
                    lappend failures "$mode: [lrange $fields 2 end]"
                }
            }
        }
        if {$status != 0 || $found == 0 || [lsearch -exact $lines DONE] < 0} {
            lappend failures "$mode session failed, see $log"
        }
    }
    unset ::env(EXCEPTIONS_MODE)

    # Print the table
    puts [format "exceptions: %-6s %-26s %-64s %-8s %9s %9s" mode line exception sides endpoints "clk regs"]
    foreach row $rows {
        lassign $row mode site command sides covered register
        puts [format "exceptions: %-6s %-26s %-64s %-8s %9s %9s" $mode [file tail [lindex [split $site |] 0]] \
            [string range $command 0 63] $sides $covered $register]
    }
    puts "exceptions: $total_exceptions exceptions, $total_under of $total_timed endpoints under a path exception (each mode and side counted)"
    puts "exceptions: $total_register clk-to-clk register endpoints under a path exception or a disabled arc (each mode and side counted)"
    if {$total_timed == 0} {
        lappend failures "no timed endpoint"
    }
    if {$total_register > 0} {
        lappend failures "$total_register clk-to-clk register endpoints under an exception"
    }
    flush stdout
    if {[llength $failures] > 0} {
        puts "FAIL exceptions: [join $failures {; }]"
        exit 1
    }
    puts "PASS exceptions"
    exit 0
}

# Read the routed top of one mode
# Parasitics are not read, because the endpoints that an exception covers do not depend on delays.
set mode $::env(EXCEPTIONS_MODE)
set sdc [setting EXCEPTIONS_[string toupper $mode]_SDC $root/constraints/epd_engine.$mode.sdc]
set sdc [file normalize [file join $root $sdc]]
foreach path [list $odb $slice_liberty $helper $sdc] {
    if {![file isfile $path]} {
        error "missing input $path"
    }
}
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $views/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $views/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $slice_liberty
read_db $odb
puts "exceptions: $mode, SDC $sdc"

# Record exceptions instead of applying them
# Path exceptions and disabled arcs are held back so that every path they would remove can still be
# searched. Case analysis is applied, because it defines the mode, and outside the test controls it fails.
set recorded {}
proc caller_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file] && [dict get $frame file] ne $::self} {
            return [file tail [dict get $frame file]]:[dict get $frame line]
        }
    }
    return unknown
}
proc record_exception {command args} {
    lappend ::recorded [list $command [caller_site] $args]
}
proc record_case {real args} {
    lappend ::recorded [list set_case_analysis [caller_site] $args]
    $real {*}$args
}
# The SDC calls the global imports of the sta commands, so those are replaced.
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing} {
    catch {rename ::$command {}}
    proc ::$command {args} [format {::record_exception %s {*}$args} $command]
}
catch {rename ::set_case_analysis {}}
proc ::set_case_analysis {args} { ::record_case ::sta::set_case_analysis {*}$args }

# Constrain as sign-off does
source $helper
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
cd $root
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "exceptions: [llength $recorded] exceptions recorded"

proc problem {text} {
    puts "RESULT problem $::mode $text"
}

proc name_of {object} {
    if {[sta::object_type $object] eq "Clock"} {
        return [get_name $object]
    }
    return [get_full_name $object]
}

# Resolve a name as the SDC commands do, clocks first
proc resolve {objects} {
    set found {}
    foreach object $objects {
        if {[sta::is_object $object]} {
            lappend found $object
            continue
        }
        set matched 0
        foreach finder {get_clocks get_cells get_pins get_ports} {
            set hits [$finder -quiet $object]
            if {[llength $hits] > 0} {
                lappend found {*}$hits
                set matched 1
                break
            }
        }
        if {!$matched} {
            error "$object matches no object"
        }
    }
    return $found
}

# Split the options of one path exception
proc path_options {command arguments} {
    set options [dict create sides {} filters {} clocks_from {} from {} groups {}]
    set sides {}
    set flags {-setup -hold -rise -fall -ignore_clock_latency -reset_path -start -end -asynchronous
        -logically_exclusive -physically_exclusive -allow_paths}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -setup { lappend sides max }
            -hold { lappend sides min }
            -from - -rise_from - -fall_from {
                dict lappend options from [list $word [resolve [lindex $arguments [incr at]]]]
            }
            -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
                dict lappend options filters $word [resolve [lindex $arguments [incr at]]]
            }
            -group {
                dict lappend options groups [resolve [lindex $arguments [incr at]]]
            }
            -name - -comment {
                incr at
            }
            default {
                if {$word in $flags || [string is double -strict $word]} continue
                error "cannot read option $word of $command"
            }
        }
    }
    switch $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        set_multicycle_path { if {[llength $sides] == 0} { set sides max } }
        default { if {[llength $sides] == 0} { set sides {max min} } }
    }
    dict set options sides [lsort -unique $sides]
    return $options
}

# Through pins of a disabled arc
proc disabled_pins {arguments} {
    set objects {}
    set to ""
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -from { incr at }
            -to { set to [lindex $arguments [incr at]] }
            default { lappend objects {*}[resolve [list $word]] }
        }
    }
    set pins {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Pin - Port { lappend pins $object }
            Instance {
                foreach pin [get_pins -of_objects $object -filter "direction == output"] {
                    if {$to eq "" || [string match */$to [get_full_name $pin]]} { lappend pins $pin }
                }
            }
            LibertyCell {
                foreach instance [get_cells -hierarchical -filter "ref_name == [get_name $object]"] {
                    lappend pins {*}[get_pins -of_objects $instance -filter "direction == output"]
                }
            }
            default { error "cannot read disabled object [name_of $object]" }
        }
    }
    if {[llength $pins] == 0} {
        error "set_disable_timing $arguments disables no pin"
    }
    return $pins
}

# Short form of an exception for the table
proc describe {command arguments} {
    set words [list $command]
    foreach word $arguments {
        if {[string match -* $word] || [string is double -strict $word]} {
            lappend words $word
            continue
        }
        set names [lmap object [resolve $word] { name_of $object }]
        if {[llength $names] <= 2} {
            lappend words [join $names ,]
        } else {
            lappend words "[llength $names]_objects"
        }
    }
    return [join $words " "]
}

proc endpoints {side arguments} {
    set found {}
    foreach path [find_timing_paths -path_delay $side {*}$arguments -group_path_count 100000000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $path endpoint]] $path
    }
    return $found
}

# Register starts of the register clock
set starts {}
foreach pin [all_registers -clock $register_clock -clock_pins] {
    dict set starts [get_full_name $pin] $pin
}
puts "exceptions: [dict size $starts] register clock pins on $register_clock"
if {[dict size $starts] == 0} {
    problem "no register on $register_clock"
}

# Narrow a -from list to the register clock pins of the register clock
proc register_starts {objects} {
    set found {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock {
                if {[get_name $object] eq $::register_clock} {
                    lappend found {*}[dict values $::starts]
                }
            }
            Pin {
                set name [get_full_name $object]
                if {[dict exists $::starts $name]} {
                    lappend found $object
                } else {
                    lappend found {*}[register_starts [get_cells -of_objects $object]]
                }
            }
            Instance {
                foreach pin [get_pins -of_objects $object] {
                    if {[dict exists $::starts [get_full_name $pin]]} { lappend found $pin }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Keep the paths between two registers of the register clock
proc register_paths {side arguments} {
    set kept {}
    dict for {name path} [endpoints $side $arguments] {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        if {[$end is_top_level_port] || [$start is_top_level_port]} continue
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "NULL" || $capture eq "NULL"} continue
        if {[get_name $launch] ne $::register_clock || [get_name $capture] ne $::register_clock} continue
        dict set kept $name [get_full_name $start]
    }
    return $kept
}

# Timed endpoints of the mode
set timed {}
foreach side {max min} {
    set ends [endpoints $side {}]
    dict set timed $side $ends
    puts "RESULT timed $mode $side [dict size $ends]"
}

# Cover of each exception
set under {max {} min {}}
set shown 0
foreach entry $recorded {
    lassign $entry command site arguments
    if {[catch {
        if {$command eq "set_case_analysis"} {
            set value [lindex $arguments 0]
            set objects [resolve [lindex $arguments 1]]
            set fanout [get_fanout -from $objects -endpoints_only -flat -trace_arcs all]
            set names [lmap object $objects { name_of $object }]
            puts "RESULT case $mode $site $command [join $names ,] $value [llength $fanout]"
            foreach name $names {
                if {$name ni $::test_ports} {
                    problem "case analysis on $name, outside the test controls $::test_ports"
                }
            }
        } else {

        # Paths that each exception would remove, as searches with its own filters
        set searches {}
        set register_searches {}
        if {$command eq "set_disable_timing"} {
            set pins [disabled_pins $arguments]
            set sides {max min}
            lappend searches [list -through $pins]
            lappend register_searches [list -from [dict values $starts] -through $pins]
        } else {
            set options [path_options $command $arguments]
            set sides [dict get $options sides]
            set filters [dict get $options filters]
            set groups [dict get $options groups]
            if {[llength $groups] > 0} {
                foreach group $groups {
                    foreach other $groups {
                        if {$group eq $other} continue
                        lappend searches [list -from $group -to $other]
                        set from [register_starts $group]
                        if {[llength $from] > 0} { lappend register_searches [list -from $from -to $other] }
                    }
                }
            } elseif {[llength [dict get $options from]] > 0} {
                foreach from [dict get $options from] {
                    lassign $from option objects
                    lappend searches [concat [list $option $objects] $filters]
                    set narrowed [register_starts $objects]
                    if {[llength $narrowed] > 0} { lappend register_searches [concat [list $option $narrowed] $filters] }
                }
            } else {
                lappend searches $filters
                lappend register_searches [concat [list -from [dict values $starts]] $filters]
            }
        }

        set covered {}
        set registers {}
        foreach side $sides {
            foreach search $searches {
                foreach name [dict keys [endpoints $side $search]] {
                    dict set covered $side:$name 1
                    dict set under $side $name 1
                }
            }
            foreach search $register_searches {
                dict for {name start} [register_paths $side $search] {
                    dict set registers $side:$name 1
                    if {$shown < $listed_paths} {
                        puts "RESULT register_path $mode $site $side $start -> $name"
                        incr shown
                    }
                }
            }
        }
        set label [describe $command $arguments]
        puts "RESULT exception $mode $site [list $label] [join $sides ,] [dict size $covered] [dict size $registers]"
        }
    } message]} {
        problem "$site $command: $message"
    }
}
foreach side {max min} {
    puts "RESULT under $mode $side [dict size [dict get $under $side]]"
}
puts DONE
