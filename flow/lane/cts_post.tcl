set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own, fed from the input net of the
# nearest leaf buffer, so that it is clocked at that leaf's depth without
# loading it. Hung straight on a leaf, an SRAM's 25 fF clock pins took the
# leaf's registers to 105 ps of clock slew at TT. Leaves are found from the
# clock port through tree buffers and inverters alone, so that no SRAM hangs
# behind a clock gate, and only leaves driven by a buffer are taken, so that
# the new branch keeps the leaf's polarity.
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

set sram_pins [dict create]
foreach entry $::lane_sram_clocks {
    lassign $entry inst iterm
    dict lappend sram_pins [$inst getName] $iterm
}

# BUFx12f drives two SRAM clock pins with about the delay that a leaf's
# BUFx6f has into its registers.
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {sram iterms} $sram_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set suffix [string map {. _} [regsub {\.u_macro$} $sram ""]]
    set buffer [odb::dbInst_create $block $sram_clock_master clkbuf_sram_$suffix]
    set net [odb::dbNet_create $block clknet_sram_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts "Lane clock: $sram on [$buffer getName], beside [$best getName] on [$parent getName]"
}
global_connect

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
