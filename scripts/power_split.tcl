# POWER SPLIT OF A SIGN-OFF RUN
# Reads the database, parasitics, constraints and activity that the sign-off
# command's power check used (POWER_RUN, a folder build/signoff/NAME) and
# writes, for each instance, its power on that activity and, for each
# register, the part of it that its clock pin draws: the same register
# with the activity of all its other pins set to zero. It also writes each
# clock gate with the registers that it drives and the duty of its enable.
# scripts/power_breakdown.py sums the two tables.
set run $::env(POWER_RUN)
set out $::env(POWER_SPLIT_OUT)
set power_dir $run/power

# The library list is the one that the power check loaded.
set script [open $power_dir/power.tcl]
set libs ""
while {[gets $script line] >= 0} {
    if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> list]} { set libs $list }
}
close $script
if {$libs eq ""} { error "power_split.tcl: no library list in $power_dir/power.tcl" }
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
set spef $run/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# The kit's registers and latches, by cell name.
proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [get_property $inst ref_name]]
}
proc is_clock_gate {inst} {
    return [string match ICG* [get_property $inst ref_name]]
}
proc name_of {object} { return [string map {\\ {}} [get_full_name $object]] }

# WHOLE POWER
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [name_of $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[is_register $inst]} { lappend registers $inst }
}
close $table

# CLOCK GATES
# The registers behind a gate are counted through buffers and inverters of
# its output's tree.
set table [open $out/gates.tsv w]
puts $table "gate\tenable_duty\tclock_density\tgated_density\tregisters"
foreach inst [sta::network_leaf_instances] {
    if {![is_clock_gate $inst]} continue
    set name [name_of $inst]
    set enable [get_pins $name/ENA]
    set clock [get_pins $name/CLK]
    set gated [get_pins $name/GCLK]
    set count 0
    set nets [list [get_nets -of_objects $gated]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_inst [get_cells -of_objects $load]
            if {[is_register $load_inst]} {
                incr count
            } elseif {[regexp {^(BUF|INV)} [get_property $load_inst ref_name]]} {
                foreach pin [get_pins -quiet -of_objects $load_inst -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $pin]
                }
            }
        }
    }
    puts $table [join [list $name [lindex [get_property $enable activity] 1] [lindex [get_property $clock activity] 0] \
        [lindex [get_property $gated activity] 0] $count] \t]
}
close $table
# CLOCK PIN PART OF EACH REGISTER
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        if {[get_property $pin is_clock]} continue
        if {[get_nets -quiet -of_objects $pin] eq ""} continue
        # The duty is taken from the annotation: a query of the activity
        # here would propagate it again after every change.
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($key)]} { error "power_split.tcl: $key has no activity" }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    }
}
set table [open $out/registers.tsv w]
puts $table "instance\tcell\tclock_only_w"
foreach inst $registers {
    puts $table [join [list [name_of $inst] [get_property $inst ref_name] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]] \t]
}
close $table

puts "POWER SPLIT FINISHED"
