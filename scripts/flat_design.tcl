proc flat_setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

proc flat_fail {check message} {
    puts "FAIL  $check: $message"
    exit 1
}

# SETTINGS
# The sign-off folders of both levels hold final.v and parasitics/CORNER.spef.
set flat_root [file normalize [file join [file dirname [info script]] ..]]
set flat_home [flat_setting FLOW_HOME /opt/orfs/flow]
set flat_top_dir [flat_setting FLAT_TOP_DIR $flat_root/build/signoff/rdo_cluster]
set flat_lane_dir [flat_setting FLAT_LANE_DIR $flat_root/build/signoff/rdo_lane]
set flat_sdc [flat_setting FLAT_SDC $flat_root/constraints/rdo_cluster.sdc]
set flat_lib_dir [flat_setting FLAT_LIB_DIR $flat_home/platforms/asap7/lib/NLDM]
set flat_macros {fakeregfile_64x64 fakeram_256x64 fakeram_256x128}

# flat_read CHECK CORNER MODE: loads the design and returns the number of
# drivers with loads that the parasitics leave unannotated, and the number
# of register clock pins that no clock reaches.
proc flat_read {check corner mode} {
    global flat_top_dir flat_lane_dir flat_sdc flat_lib_dir flat_macros

    # FILES
    set netlists [list $flat_lane_dir/layout/final.v $flat_top_dir/layout/final.v]
    set top_spef $flat_top_dir/parasitics/$corner.spef
    set lane_spef $flat_lane_dir/parasitics/$corner.spef
    foreach file [concat $netlists [list $top_spef $lane_spef $flat_sdc]] {
        if {![file readable $file]} {
            flat_fail $check "$file is missing"
        }
    }

    # LIBRARIES
    # Where the kit holds two dates of a library, the older one is read, as
    # in sign-off. The SRAM views are typical only and serve every corner.
    set picked [dict create]
    foreach lib [lsort [glob -nocomplain $flat_lib_dir/asap7sc7p5t_*_nldm_*.lib*]] {
        if {[regexp "^(asap7sc7p5t_\\w+_(RVT|LVT|SLVT)_${corner})_nldm_\\d+\\.lib" [file tail $lib] -> group]
            && ![dict exists $picked $group]} {
            dict set picked $group $lib
        }
    }
    set libs [dict values $picked]
    if {[llength $libs] != 15} {
        flat_fail $check "found [llength $libs] standard cell libraries for $corner in $flat_lib_dir, expected 15"
    }
    foreach macro $flat_macros {
        lappend libs $flat_lib_dir/$macro.lib
    }
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } elseif {[info commands suppress_msg] ne ""} {
        suppress_msg 1212
    }
    foreach lib $libs {
        read_liberty $lib
    }

    # NETLISTS
    # openroad links only against a technology and then flattens the
    # lanes away, so the script runs in sta or in the router's timer.
    foreach netlist $netlists {
        read_verilog $netlist
    }
    if {[catch {link_design rdo_cluster} error]} {
        flat_fail $check "rdo_cluster could not be linked: $error"
    }
    set lanes [get_cells -quiet -filter "ref_name == rdo_lane" *]
    if {[llength $lanes] == 0} {
        flat_fail $check "the top instantiates no rdo_lane"
    }

    # PARASITICS
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }

    # CONSTRAINTS
    # Port budgets follow the built tree, as in sign-off.
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $flat_sdc
    set_propagated_clock [all_clocks]

    # CLOCK GATES WHILE SHIFTING
    # With SE held at 1 the timer passes no rising edge through a clock
    # gate, which would leave every gated register untimed. SE is set to 0
    # on the gates instead, so that their enables decide as in function.
    if {$mode eq "shift"} {
        if {[info commands suppress_msg] ne ""} {
            suppress_msg 1521
        }
        foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
            foreach pin [get_pins -of_objects $gate] {
                if {[get_property $pin lib_pin_name] eq "SE"} {
                    set_case_analysis 0 $pin
                }
            }
        }
    }

    # ANNOTATION
    # A driver whose pin has no net, such as an unused SRAM output, needs
    # none, and neither does an input port that no pin reads.
    with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
    set missing 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set port [get_ports -quiet $name]
            if {[llength $port] == 0} {
                incr missing
                puts "$check: unannotated $name (no such pin)"
                continue
            }
            # sta takes no port in get_nets -of_objects, nor a bus bit as a
            # net name, so the top's nets are searched for their ports.
            if {![info exists port_nets]} {
                set port_nets [dict create]
                foreach net [get_nets -quiet *] {
                    foreach net_port [get_ports -quiet -of_objects $net] {
                        dict set port_nets [get_full_name $net_port] $net
                    }
                }
            }
            if {![dict exists $port_nets [get_full_name $port]]} {
                incr missing
                puts "$check: unannotated $name (no net found)"
                continue
            }
            set net [dict get $port_nets [get_full_name $port]]
        }
        # A port is an unread input when its net reaches no pin.
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr missing
            if {$missing <= 20} {
                puts "$check: unannotated $name on [get_full_name $net]"
            }
        }
    }

    # CLOCKS
    # A register that sees no clock edge has no timing checks at all.
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            set arrival [get_property $pin arrival_max_fall]
        }
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
        }
    }
    puts "$check: $corner $mode, [llength $lanes] lanes, [llength $libs] libraries,\
        $missing loaded drivers unannotated, $unclocked register clock pins unclocked"
    return [list $missing $unclocked]
}
