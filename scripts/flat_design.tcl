# Flat design of both levels

set flat_root [file normalize [file join [file dirname [info script]] ..]]

proc flat_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flat_signoff $flat_root/build/signoff
set flat_top_netlist [flat_setting FLAT_TOP_NETLIST $flat_signoff/epd_engine/layout/final.v]
set flat_slice_netlist [flat_setting FLAT_SLICE_NETLIST $flat_signoff/epd_slice/layout/final.v]
set flat_top_parasitics [flat_setting FLAT_TOP_PARASITICS $flat_signoff/epd_engine/parasitics]
set flat_slice_parasitics [flat_setting FLAT_SLICE_PARASITICS $flat_signoff/epd_slice/parasitics]
set flat_use_parasitics [flat_setting FLAT_PARASITICS 1]
set flat_modes [flat_setting FLAT_MODES {func shift}]
set flat_corners [flat_setting FLAT_CORNERS {slow fast}]
set flat_threads [flat_setting FLAT_THREADS 2]
set flat_slices {u_slice0 u_slice1 u_slice2 u_slice3}
set flat_out [flat_setting FLAT_OUT $flat_root/build/scripts]

# Corner names of the kit views and of the sign-off parasitics
set flat_cell_corner(slow) slow_1p08V_125C
set flat_cell_corner(fast) fast_1p32V_m40C
set flat_sram_corner(slow) slow_1p08V_125C
set flat_sram_corner(fast) fast_1p32V_m55C
set flat_srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc flat_require {path what} {
    if {![file isfile $path]} {
        error "missing $what: $path"
    }
    return $path
}

# Read views, netlists, parasitics and constraints of one mode and corner
proc flat_read {tag mode corner} {
    global flat_root flat_srams flat_cell_corner flat_sram_corner flat_slices
    global flat_top_netlist flat_slice_netlist flat_top_parasitics flat_slice_parasitics flat_use_parasitics

    if {![info exists flat_cell_corner($corner)]} {
        error "unknown corner $corner"
    }
    # The views that the flow and sign-off read: the cells from the flow's
    # platform, whose Liberty (revision 0.1.3) differs from the kit's own
    # (0.1.4) by 1 to 3 fF on a net's pins, which took the top's worst path
    # from +0.034 ns in sign-off to -0.165 ns here (run r13); each SRAM from
    # the platform where it has one, else from the kit
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    read_liberty [flat_require $platform/sg13g2_stdcell_$flat_cell_corner($corner).lib "cell Liberty"]
    foreach sram $flat_srams {
        set name ${sram}_$flat_sram_corner($corner).lib
        if {[file isfile $platform/$name]} {
            read_liberty $platform/$name
        } else {
            read_liberty [flat_require $views/sg13g2_sram/lib/$name "SRAM Liberty"]
        }
    }

    # Link the top with the slice netlist, never its abstract
    puts "$tag: slice netlist $flat_slice_netlist"
    puts "$tag: top netlist $flat_top_netlist"
    read_verilog [flat_require $flat_slice_netlist "slice netlist"]
    read_verilog [flat_require $flat_top_netlist "top netlist"]
    link_design -no_black_boxes epd_engine
    foreach slice $flat_slices {
        set cell [get_cells $slice]
        if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != 1} {
            error "$slice is not linked to the slice netlist"
        }
    }

    set spefs {}
    if {$flat_use_parasitics} {
        set name $flat_cell_corner($corner)
        lappend spefs [list [flat_require $flat_top_parasitics/$name.spef "top parasitics"] {}]
        foreach slice $flat_slices {
            lappend spefs [list [flat_require $flat_slice_parasitics/$name.spef "slice parasitics"] $slice]
        }
        foreach entry $spefs {
            flat_read_spef {*}$entry
        }
        set ::clock_tree_built 1
    } else {
        puts "$tag: no parasitics and ideal clocks, so every figure is an estimate"
    }

    cd $flat_root
    read_sdc [flat_require constraints/epd_engine.$mode.sdc "SDC"]

    # Read the parasitics again, because loads set by the SDC are timed wrongly until then.
    foreach entry $spefs {
        flat_read_spef {*}$entry
    }
    if {$flat_use_parasitics} {
        flat_check_annotation $tag
    }
}

proc flat_read_spef {path instance} {
    if {$instance eq ""} {
        read_spef $path
    } else {
        read_spef -path $instance $path
    }
}

proc flat_check_annotation {tag} {
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
        error "unreadable parasitic annotation report: $text"
    }

    # Count only drivers with loads; unread outputs such as Q_N carry no wire
    set missing 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            set net [get_nets -quiet $name]
        } else {
            error "unreadable line in the parasitic annotation report: $line"
        }
        if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr missing
        }
    }
    puts "$tag: $listed drivers without parasitics, $missing of them with loads"
    if {$missing > 0} {
        error "$missing driven nets with loads carry no parasitics"
    }
}

# Run one session per mode and corner and collect their RESULT lines
proc flat_sessions {script tag} {
    global flat_out flat_modes flat_corners flat_threads
    set folder $flat_out/$tag
    file mkdir $folder
    set results {}
    set failures {}
    foreach mode $flat_modes {
        foreach corner $flat_corners {
            set log $folder/${mode}_$corner.log
            puts "$tag: $mode $corner, log $log"
            flush stdout
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads $flat_threads -exit $script >& $log} message]
            set lines [split [read [set stream [open $log]]] "\n"]
            close $stream
            set found 0
            foreach line $lines {
                if {[string match "RESULT *" $line]} {
                    lappend results [lrange $line 1 end]
                    incr found
                } elseif {[regexp {^(Error|\[ERROR)} $line]} {
                    puts "$tag:   $line"
                }
            }
            if {$status != 0 || $found == 0 || [lsearch -exact $lines DONE] < 0} {
                lappend failures "$mode $corner session failed, see $log"
            }
        }
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER)
    return [list $results $failures]
}

proc flat_finish {name failures} {
    if {[llength $failures] > 0} {
        puts "FAIL $name: [join $failures {; }]"
        exit 1
    }
    puts "PASS $name"
    exit 0
}
