set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM clock gate is hung on the register tree near its nearest leaf
# buffer, so that its SRAM is clocked near the registers' arrival. A gate
# on a leaf's output would load it: the SRAMs' 25 fF clock pins took a
# leaf's registers to 105 ps of clock slew at TT (release 1.0, without
# gates). Leaves are found from the clock port through tree buffers and
# inverters alone, and only leaves driven by a buffer are taken, so that
# the new branch keeps the leaf's polarity. The gates stay where the
# placer put them.
proc lane_leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|CKINV|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    incr registers
                }
            }
            set driver [$net getFirstOutput]
            if {$registers && $driver ne "NULL"} {
                set inst [$driver getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend leaves [list $inst {*}[$inst getLocation]]
                }
            }
        }
        set nets [lsearch -all -inline -not -exact $next NULL]
    }
    return $leaves
}

set block [ord::get_db_block]
set leaves [lane_leaf_buffers $::lane_clock_root]
if {![llength $leaves]} {
    error "cts_post.tcl: the clock tree has no leaf buffers"
}

foreach gate $::lane_sram_gates {
    lassign [$gate getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    # The gate is about 25 ps slower than a tree buffer, so it takes the
    # net one level above the leaf's input where a buffer drives that.
    set parent [[$best findITerm A] getNet]
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set parent [[[$driver getInst] findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $parent
    puts [format "Lane clock: %s beside %s on %s, %.1f um apart" [$gate getName] [$best getName] [$parent getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# Every gate must now hang on the tree, reached from the clock port
# through buffers alone.
foreach gate $::lane_sram_gates {
    set net [[$gate findITerm CLK] getNet]
    set levels 0
    while {$net ne "NULL" && $net ne $::lane_clock_root && $levels < 32} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr levels
    }
    if {$net ne $::lane_clock_root} {
        error "cts_post.tcl: clock gate [$gate getName] does not trace back to the clock port through buffers"
    }
    puts "Lane clock: [$gate getName] is $levels buffers below the clock port"
}

# ROOT BUFFER
# The root buffer goes halfway between the clock pin and its load, and
# above any SRAM that covers that point. Pushed beside u_result's halo at
# the port band, where a short row's rail is fed from far away, it drew
# 0.58% of static drop on VSS at the workload's power.
set dbu [$block getDbUnitsPerMicron]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set root ""
foreach iterm [$::lane_clock_root getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root [$iterm getInst]
    }
}
if {$root eq ""} { error "cts_post.tcl: no root buffer on the clock port's net" }
set load_xy ""
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set load_xy [$iterm getAvgXY]; break }
}
if {$load_xy eq ""} { error "cts_post.tcl: the root buffer [$root getName] drives nothing" }
set pin_box [$clock_pin getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [lindex $load_xy 2]) / 2}]
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
        set y [expr {[$box yMax] + $halo + round(0.27 * $dbu)}]
    }
}
$root setLocation $x $y
puts [format "Lane clock: root buffer %s at %.2f, %.2f um" [$root getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# SPARE FLOPS
# The tree stands, so the spare flops can take dont_touch now.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "Spares: $spare_flops flops on the clock tree, now dont_touch"

# REPAIR
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
