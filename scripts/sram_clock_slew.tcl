# The sign-off clock slew check reads register clock pins only, so this
# one judges the lane's gated SRAM clock pins against the same 60 ps at TT.
source [file join [file dirname [info script]] flat_design.tcl]

set corner [flat_setting SRAM_SLEW_CORNER TT]
set limit [flat_setting SRAM_CLOCK_SLEW_PS 60]
set netlist $flat_lane_dir/layout/final.v
set spef $flat_lane_dir/parasitics/$corner.spef
set sdc [flat_setting SRAM_SLEW_SDC $flat_root/constraints/rdo_lane.sdc]
foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
        flat_fail sram_clock_slew "$file is missing"
    }
}

# LIBRARIES
set picked [dict create]
foreach lib [lsort [glob -nocomplain $flat_lib_dir/asap7sc7p5t_*_nldm_*.lib*]] {
    if {[regexp "^(asap7sc7p5t_\\w+_(RVT|LVT|SLVT)_${corner})_nldm_\\d+\\.lib" [file tail $lib] -> group]
        && ![dict exists $picked $group]} {
        dict set picked $group $lib
    }
}
if {[dict size $picked] != 15} {
    flat_fail sram_clock_slew "found [dict size $picked] standard cell libraries for $corner, expected 15"
}
suppress_msg 1212
foreach lib [concat [dict values $picked] [lmap macro $flat_macros {string cat $flat_lib_dir/$macro.lib}]] {
    read_liberty $lib
}

# DESIGN
read_verilog $netlist
link_design rdo_lane
# SRAM_CLOCK_SLEW_FAULT=parasitics leaves the parasitics out, which the
# annotation check below must fail.
set fault [flat_setting SRAM_CLOCK_SLEW_FAULT none]
if {$fault ni {none load parasitics}} {
    flat_fail sram_clock_slew "unknown fault '$fault'"
}
if {$fault ne "parasitics"} {
    read_spef $spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# FAULT
# SRAM_CLOCK_SLEW_FAULT=load loads one SRAM clock net with 200 fF, which
# must fail the check.
if {$fault eq "load"} {
    set_load 200 [get_nets -of_objects [get_pins u_result.u_macro/clk]]
}

# SRAM CLOCK PINS
set pins {}
foreach macro $flat_macros {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    }
}
if {[llength $pins] != 11} {
    flat_fail sram_clock_slew "found [llength $pins] SRAM clock pins, expected 11"
}

# ANNOTATION
# Without its wires a clock net's slew reads too small, so each net that
# drives an SRAM clock pin must have parasitics.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    flat_fail sram_clock_slew "the annotation report has no count of unannotated drivers"
}
set unannotated [dict create]
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} {
        dict set unannotated $name 1
    }
}
set worst 0.0
set over {}
foreach pin $pins {
    set driver ""
    set driver_pin ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            set driver [get_property [get_cells -of_objects $other] ref_name]
            set driver_pin [get_full_name $other]
        }
    }
    if {![string match ICG* $driver]} {
        flat_fail sram_clock_slew "[get_full_name $pin] is driven by '$driver', not a clock gate"
    }
    if {[dict exists $unannotated $driver_pin]} {
        flat_fail sram_clock_slew "no parasitics on the net of [get_full_name $pin] (driver $driver_pin)"
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        flat_fail sram_clock_slew "no slew at [get_full_name $pin]"
    }
    set slew [expr {max($rise, $fall)}]
    puts [format "%-28s %-20s rise %6.1f  fall %6.1f ps" [get_full_name $pin] $driver $rise $fall]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
        lappend over [get_full_name $pin]
    }
}
if {[llength $over]} {
    puts [format "FAIL  sram_clock_slew: %d SRAM clock pins over %s ps at %s, worst %.1f ps" [llength $over] $limit $corner $worst]
    exit 1
}
puts [format "PASS  sram_clock_slew: 11 SRAM clock pins, worst %.1f ps at %s (limit %s ps)" $worst $corner $limit]
exit 0
