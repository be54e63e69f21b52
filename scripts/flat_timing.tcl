source [file join [file dirname [info script]] flat_design.tcl]

set modes [flat_setting FLAT_MODES "func shift"]
set corners [flat_setting FLAT_CORNERS "SS FF"]
set out_dir [flat_setting FLAT_OUT $flat_root/build/checks/flat_timing]

# ONE MODE AND CORNER
# Each pair runs in a session of its own, since several corners in one
# session mix a generated clock's latencies.
if {[info exists ::env(FLAT_ONE)]} {
    lassign $::env(FLAT_ONE) mode corner
    lassign [flat_read flat_timing $corner $mode] missing unclocked
    foreach side {max min} {
        with_output_to_variable text [list report_worst_slack -$side -digits 2]
        if {![regexp {worst slack \S+ (\S+)} $text -> slack($side)]} {
            flat_fail flat_timing "no worst $side slack in: $text"
        }
    }
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay max -digits 2
    report_checks -path_delay min -digits 2

    # DELAYS
    # FLAT_SDF is a file stem, to which the mode and corner are added.
    if {[info exists ::env(FLAT_SDF)]} {
        file mkdir [file dirname $::env(FLAT_SDF)]
        write_sdf -no_timestamp $::env(FLAT_SDF)_${mode}_$corner.sdf
    }
    puts "RESULT $mode $corner $slack(max) $slack(min) $missing $unclocked"
    exit 0
}

# ALL MODES AND CORNERS
file mkdir $out_dir
set failed 0
puts [format "%-6s %-6s %12s %12s" mode corner "setup (ps)" "hold (ps)"]
foreach mode $modes {
    foreach corner $corners {
        set log $out_dir/${mode}_$corner.log
        set ::env(FLAT_ONE) [list $mode $corner]
        set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log} error]
        unset ::env(FLAT_ONE)
        set result ""
        set handle [open $log]
        foreach line [split [read $handle] \n] {
            if {[string match "RESULT *" $line] || [string match "FAIL  *" $line]} {
                set result $line
            }
        }
        close $handle
        if {![regexp {^RESULT \S+ \S+ (\S+) (\S+) (\d+) (\d+)$} $result -> setup hold missing unclocked]} {
            puts [format "%-6s %-6s %12s %12s   %s" $mode $corner - - "could not be timed: [expr {$result eq "" ? "see $log" : $result}]"]
            incr failed
            continue
        }
        # An unconstrained design reports no finite slack.
        set problems {}
        foreach {side value} [list setup $setup hold $hold] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                lappend problems "$side unconstrained"
            } elseif {$value < 0} {
                lappend problems "$side violated"
            }
        }
        if {$missing > 0} {
            lappend problems "$missing loaded drivers without parasitics"
        }
        if {$unclocked > 0} {
            lappend problems "$unclocked registers without a clock"
        }
        puts [format "%-6s %-6s %12s %12s   %s" $mode $corner $setup $hold [join $problems ", "]]
        if {[llength $problems]} {
            incr failed
        }
    }
}

set runs [expr {[llength $modes] * [llength $corners]}]
if {$failed} {
    puts "FAIL  flat_timing: $failed of $runs mode and corner runs failed, logs in $out_dir"
    exit 1
}
puts "PASS  flat_timing: setup and hold slack are positive in all $runs mode and corner runs"
exit 0
