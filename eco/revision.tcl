# Release 1.2's metal revision on the base's routed top: SATURATED in
# STATUS bit 2 and ID 0x5244_4F02, built from spare cells that are rewired
# in place. No cell is added, moved, removed or resized.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "revision.tcl: no net $name"
    }
    return $net
}

proc eco_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "revision.tcl: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "revision.tcl: $inst_name has no connected pin $pin"
    }
    return $iterm
}

# The base's registers keep their RTL names. Each has only a QN output,
# so the change reads every register inverted.
proc eco_register_qn {register} {
    return [[eco_pin $register QN] getNet]
}

# The first load by name of a net whose cell matches the pattern. Repair
# may have cloned a gate, and every clone serves.
proc eco_load {net pattern} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [list [[$iterm getInst] getName] [$iterm getInst]]
        }
    }
    if {![llength $loads]} {
        error "revision.tcl: [$net getName] has no load of $pattern"
    }
    return [lindex [lsort -index 0 $loads] 0 1]
}

# SIGNALS OF THE BASE
# Registers by name, ports through their first buffer, and the core reset
# at the output of its synchronizer's test multiplexer.
set signals [dict create]
for {set bit 0} {$bit < 29} {incr bit} {
    dict set signals cost_n_$bit [eco_register_qn "u_collect.cost_data\[$bit\]\$_DFFE_PP_"]
}
foreach {signal register} {
    state1_n "u_regs.state\[1\]\$_DFFE_PP_"
    state0_n "u_regs.state\[0\]\$_DFFE_PP_"
    write_n "u_regs.acc_we\$_DFFE_PP_"
} {
    dict set signals $signal [eco_register_qn $register]
}
for {set bit 0} {$bit < 12} {incr bit} {
    dict set signals address_n_$bit [eco_register_qn "u_regs.acc_addr\[$bit\]\$_DFFE_PP_"]
}

# The cost stream's valid is taken on the input side of its port buffer,
# and the ready on the output side of the input buffer.
set valid_port [[$block findBTerm cost_valid] getNet]
set valid_buffer ""
foreach iterm [$valid_port getITerms] {
    if {[$iterm isOutputSignal]} {
        set valid_buffer [$iterm getInst]
    }
}
if {$valid_buffer eq "" || ![string match BUF* [[$valid_buffer getMaster] getName]]} {
    error "revision.tcl: cost_valid has no port buffer"
}
dict set signals valid [[$valid_buffer findITerm A] getNet]
set ready_buffer [eco_load [[$block findBTerm cost_ready] getNet] BUF*]
dict set signals ready [[$ready_buffer findITerm Y] getNet]

# rst_n_out = test_mode ? rst_n_in : sync, which synthesis built as
# OR2(NOR2(test_mode, sync_n), AND2(rst_n, test_mode)), with the OR2
# cloned. Its output is the core reset.
set mux_nor [eco_load [eco_register_qn "u_rst_sync_core.sync\$_DFF_P_"] NOR2*]
set mux_or [eco_load [[$mux_nor findITerm Y] getNet] OR2*]
dict set signals core_rst_n [[$mux_or findITerm Y] getNet]

# The read data's next values, whose flops get new drivers.
set read_flops {}
foreach bit {0 1 2} {
    set d_pin [eco_pin "u_regs.rdata_q\[$bit\]\$_DFFE_PP_" D]
    dict set signals read_next_$bit [$d_pin getNet]
    dict set read_flops $bit $d_pin
}

# CHANGE AS GATES
# The patched RTL by hand, from the spare cells' functions. Each row is a
# gate, its function, its inputs and where it should stand: beside the
# cost record's registers, beside the read data registers, amid the spares
# that drive it, or at a share of the way from the cost registers to the
# read data registers. DECODE is state 1, STATUS
# address 4 and ID address 6.
set gates {
    ones_0             NOR2  {cost_n_0 cost_n_1}                 cost
    ones_1             NOR2  {cost_n_2 cost_n_3}                 cost
    ones_2             NOR2  {cost_n_4 cost_n_5}                 cost
    ones_3             NOR2  {cost_n_6 cost_n_7}                 cost
    ones_4             NOR2  {cost_n_8 cost_n_9}                 cost
    ones_5             NOR2  {cost_n_10 cost_n_11}               cost
    ones_6             NOR2  {cost_n_12 cost_n_13}               cost
    ones_7             NOR2  {cost_n_14 cost_n_15}               cost
    ones_8             NOR2  {cost_n_16 cost_n_17}               cost
    ones_9             NOR2  {cost_n_18 cost_n_19}               cost
    ones_10            NOR2  {cost_n_20 cost_n_21}               cost
    ones_11            NOR2  {cost_n_22 cost_n_23}               cost
    ones_12            NOR2  {cost_n_24 cost_n_25}               cost
    ones_13            NOR2  {cost_n_26 cost_n_27}               cost
    pairs_n_0          NAND2 {ones_0 ones_1}                     inputs
    pairs_n_1          NAND2 {ones_2 ones_3}                     inputs
    pairs_n_2          NAND2 {ones_4 ones_5}                     inputs
    pairs_n_3          NAND2 {ones_6 ones_7}                     inputs
    pairs_n_4          NAND2 {ones_8 ones_9}                     inputs
    pairs_n_5          NAND2 {ones_10 ones_11}                   inputs
    pairs_n_6          NAND2 {ones_12 ones_13}                   inputs
    quads_0            NOR2  {pairs_n_0 pairs_n_1}               inputs
    quads_1            NOR2  {pairs_n_2 pairs_n_3}               inputs
    quads_2            NOR2  {pairs_n_4 pairs_n_5}               inputs
    octets_n           NAND3 {quads_0 quads_1 quads_2}           inputs
    all_ones           NOR3  {octets_n pairs_n_6 cost_n_28}      inputs
    set_n              NAND3 {all_ones valid ready}              inputs

    core_reset         INV   {core_rst_n}                        cost
    hold               NOR2  {saturated_n_near status_write_far}  cost
    hold_n             INV   {hold}                              cost
    saturated_next     AOI21 {set_n hold_n core_reset}           cost
    saturated_n        DFF   {saturated_next}                    cost
    saturated_n_near   BUF   {saturated_n}                       cost
    saturated_n_mid    BUF   {saturated_n_near}                  0.33
    saturated_n_far    BUF   {saturated_n_mid}                   0.67

    address_high_a     NAND3 {address_n_11 address_n_10 address_n_9}  registers
    address_high_b     NAND3 {address_n_8 address_n_7 address_n_6}    registers
    address_high_c     NAND3 {address_n_5 address_n_4 address_n_3}    registers
    address_high_zero  NOR3  {address_high_a address_high_b address_high_c}  registers
    idle_low_n         NAND2 {address_n_0 state1_n}              registers
    idle_low           INV   {idle_low_n}                        registers
    decode_set         NOR2  {address_n_2 state0_n}              registers
    access_n           NAND3 {address_high_zero idle_low decode_set}  registers
    status_read_n      NAND2 {address_n_1 write_n}               registers
    status_read        NOR2  {access_n status_read_n}            registers
    write              INV   {write_n}                           registers
    status_write_n     NAND2 {address_n_1 write}                 registers
    status_write       NOR2  {access_n status_write_n}           registers
    status_write_mid   BUF   {status_write}                      0.67
    status_write_far   BUF   {status_write_mid}                  0.33
    address_1          INV   {address_n_1}                       registers
    id_read_n          NAND2 {address_1 write_n}                 registers
    id_read            NOR2  {access_n id_read_n}                registers

    saturated          INV   {saturated_n_far}                   registers
    read_2_n           AOI21 {status_read saturated read_next_2} registers
    read_2             INV   {read_2_n}                          registers
    read_0_n           INV   {read_next_0}                       registers
    read_0             NOR2  {read_0_n id_read}                  registers
    read_1_n           NOR2  {read_next_1 id_read}               registers
    read_1             INV   {read_1_n}                          registers
}
set outputs {read_0 0 read_1 1 read_2 2}

# SPARES
# A function may take a larger spare whose other inputs stay on the tie
# net, or one whose paired inputs share a net: an inverter is a NOR with
# one input, a NOR2 an AOI21 or AOI22 with each AND pair on one net, a
# NAND2 an AOI21 or AOI22 with the OR terms low, or an OAI21 with the OR
# pair on one net.
set choices {
    INV   {INVx1 {A} 0 NOR2x1 {A} 40 AOI21x1 {B} 40 NOR3x1 {A} 200}
    NAND2 {NAND2x1 {A B} 0 OAI21x1 {{A1 A2} B} 40 AOI21x1 {A1 A2} 40 AOI22x1 {A1 A2} 40}
    NAND3 {NAND3x1 {A B C} 0}
    NOR2  {NOR2x1 {A B} 0 AOI21x1 {{A1 A2} B} 40 AOI22x1 {{A1 A2} {B1 B2}} 40 NOR3x1 {A B} 200}
    NOR3  {NOR3x1 {A B C} 0}
    AOI21 {AOI21x1 {A1 A2 B} 0}
    BUF   {BUFx2 {A} 0}
    DFF   {DFFHQNx1 {D} 0}
}
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tielo_* [$inst getName]]} continue
    set master [lindex [split [[$inst getMaster] getName] _] 0]
    dict lappend spares $master $inst
}
set spare_count 0
dict for {master insts} $spares {
    incr spare_count [llength $insts]
}

proc eco_place {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [eco_place $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set cost_registers {}
for {set bit 0} {$bit < 29} {incr bit} {
    lappend cost_registers [[eco_pin "u_collect.cost_data\[$bit\]\$_DFFE_PP_" QN] getInst]
}
set anchors [dict create cost [eco_centre $cost_registers] \
    registers [eco_centre [lmap pin [dict values $read_flops] {$pin getInst}]]]

set mapped [dict create]
set used [dict create]
set released_nets [dict create]
set log {}
foreach {gate function inputs anchor} $gates {
    if {$anchor eq "inputs"} {
        set drivers {}
        foreach input $inputs {
            if {[dict exists $mapped $input]} {
                lappend drivers [dict get $mapped $input]
                continue
            }
            foreach iterm [[dict get $signals $input] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                }
            }
        }
        lassign [eco_centre $drivers] x y
    } elseif {[dict exists $anchors $anchor]} {
        lassign [dict get $anchors $anchor] x y
    } else {
        lassign [dict get $anchors cost] x0 y0
        lassign [dict get $anchors registers] x1 y1
        set x [expr {round($x0 + $anchor * ($x1 - $x0))}]
        set y [expr {round($y0 + $anchor * ($y1 - $y0))}]
    }

    # A stand-in must be nearer than the exact cell by its penalty in um.
    # The penalty of a NOR3 keeps the few three-input cells for the
    # three-input gates.
    set best ""
    foreach {master pins penalty} [dict get $choices $function] {
        set preference [expr {$penalty * $dbu}]
        if {![dict exists $spares $master]} continue
        foreach inst [dict get $spares $master] {
            if {[dict exists $used [$inst getName]]} continue
            lassign [eco_place $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y) + $preference}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_pins $pins
                set best_distance [expr {$distance - $preference}]
            }
        }
    }
    if {$best eq ""} {
        error "revision.tcl: no spare left for $gate ($function)"
    }
    dict set used [$best getName] 1
    dict set mapped $gate $best
    dict set gate_pins $gate $best_pins
    lappend log [format "Revision: %-18s %-5s on %-22s %5.1f um from its place (%s)" $gate $function [$best getName] \
        [expr {double($best_distance) / $dbu}] $anchor]
}

# REPEATERS
# An x1 spare keeps the slew limit over about 60 um at most, so a spare
# BUFx2 near the middle drives the far loads of a longer new net.
set reach_limit [expr {60 * $dbu}]
set repeated {}
foreach {gate function inputs anchor} $gates {
    if {$function eq "BUF"} continue
    lassign [eco_place [dict get $mapped $gate]] driver_x driver_y
    set far {}
    foreach {load load_function load_inputs load_anchor} $gates {
        if {$gate ni $load_inputs} continue
        lassign [eco_place [dict get $mapped $load]] load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $reach_limit} {
            lappend far $load
        }
    }
    if {![llength $far]} continue
    lassign [eco_centre [lmap load $far {dict get $mapped $load}]] far_x far_y
    set x [expr {($driver_x + $far_x) / 2}]
    set y [expr {($driver_y + $far_y) / 2}]
    set best ""
    foreach inst [dict get $spares BUFx2] {
        if {[dict exists $used [$inst getName]]} continue
        lassign [eco_place $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > 30 * $dbu} {
        lappend log [format "Revision: %-18s drives a %.1f um net with no spare buffer near its middle" $gate \
            [expr {double(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / $dbu}]]
        continue
    }
    set repeater ${gate}_repeated
    dict set used [$best getName] 1
    dict set mapped $repeater $best
    dict set gate_pins $repeater {A}
    lappend repeated $gate $repeater $far
    lappend log [format "Revision: %-18s BUF   on %-22s %5.1f um from the middle of a %.1f um net" $repeater \
        [$best getName] [expr {double($best_distance) / $dbu}] \
        [expr {double(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / $dbu}]]
}
foreach {gate repeater far} $repeated {
    set updated {}
    foreach {load load_function load_inputs load_anchor} $gates {
        if {$load in $far} {
            set load_inputs [lmap input $load_inputs {expr {$input eq $gate ? $repeater : $input}}]
        }
        lappend updated $load $load_function $load_inputs $load_anchor
    }
    set gates [concat $updated [list $repeater BUF [list $gate] repeater]]
}

# REWIRING
# Each spare's output gets a net of its own and its used inputs leave the
# tie net. The read data flops take the new next values.
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
set touched [dict create]
foreach {gate function inputs anchor} $gates {
    set inst [dict get $mapped $gate]
    set net [odb::dbNet_create $block eco_$gate]
    dict set signals $gate $net
    dict set touched [$net getName] $net
}
# The spares and their tie nets are dont_touch, which also bars rewiring,
# so each is released for the change and held again after it.
foreach {gate function inputs anchor} $gates {
    set inst [dict get $mapped $gate]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set released_nets [$net getName] $net
        }
    }
}
foreach {gate function inputs anchor} $gates {
    set inst [dict get $mapped $gate]
    set output [expr {$function eq "DFF" ? "QN" : "Y"}]
    [$inst findITerm $output] connect [dict get $signals $gate]
    if {[llength $inputs] != [llength [dict get $gate_pins $gate]]} {
        error "revision.tcl: $gate has [llength $inputs] inputs for the pins [dict get $gate_pins $gate]"
    }
    foreach input $inputs pins [dict get $gate_pins $gate] {
        set net [dict get $signals $input]
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            dict set touched [$old getName] $old
            $iterm disconnect
            $iterm connect $net
        }
        dict set touched [$net getName] $net
    }
}
dict for {gate bit} $outputs {
    set d_pin [dict get $read_flops $bit]
    $d_pin disconnect
    $d_pin connect [dict get $signals $gate]
}
foreach {gate function inputs anchor} $gates {
    [dict get $mapped $gate] setDoNotTouch 1
}
dict for {name net} $released_nets {
    $net setDoNotTouch 1
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/revision_drc.rpt -verbose 1
set antenna_violations [check_antennas]

file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb

foreach line $log {
    puts $line
}
puts [format "Revision: %d gates and flops on spares, of the top's %d spare gates and flops, %d nets routed again" \
    [dict size $mapped] $spare_count [dict size $touched]]
puts "Revision: $antenna_violations antenna violations after routing"
