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
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

# FAULT
# SRAM_CLOCK_SLEW_FAULT=1 loads one SRAM clock net with 200 fF, which must
# fail the check.
if {[flat_setting SRAM_CLOCK_SLEW_FAULT 0]} {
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
set worst 0.0
set over {}
foreach pin $pins {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            set driver [get_property [get_cells -of_objects $other] ref_name]
        }
    }
    if {![string match ICG* $driver]} {
        flat_fail sram_clock_slew "[get_full_name $pin] is driven by '$driver', not a clock gate"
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
