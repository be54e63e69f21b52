# Spare groups are laid on a regular grid over the rows, after global
# placement and before legalization. Each group is a row of gates and one
# flop whose inputs hang on the group's own tie cell, so that a later
# metal-only change can take any of them. Settings come from the level's
# config.mk: SPARE_PITCH and SPARE_REACH in um, SPARE_CELLS and SPARE_TIE.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# STANDARD-CELL AREA
# The tap step has cut the rows round every macro and its halo, so the
# rows' free segments are the area. Rows of equal extent that abut are
# stacked into rectangles.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$my1 <= [$box yMin] || $my0 >= [$box yMax]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$mx1 <= $x0 || $mx0 >= $x1} {
                lappend cut $piece
                continue
            }
            if {$mx0 > $x0} { lappend cut [list $x0 $mx0] }
            if {$mx1 < $x1} { lappend cut [list $mx1 $x1] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece x0 x1
        lappend segments [list [$box yMin] [$box yMax] $x0 $x1 [$row getSite]]
    }
}
if {![llength $segments]} {
    error "spares.tcl: the block has no free rows"
}

set open {}
set rectangles {}
foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment y0 y1 x0 x1
    set key "$x0 $x1"
    if {[dict exists $open $key] && [lindex [dict get $open $key] 3] == $y0} {
        dict set open $key [lreplace [dict get $open $key] 3 3 $y1]
    } else {
        if {[dict exists $open $key]} {
            lappend rectangles [dict get $open $key]
        }
        dict set open $key [list $x0 $y0 $x1 $y1]
    }
}
foreach key [dict keys $open] {
    lappend rectangles [dict get $open $key]
}

# GRID
# Each rectangle is split into equal tiles no larger than the pitch, and a
# group goes to the centre of each tile. Slivers under a quarter of a tile,
# where rows are cut round a halo, are left to the reach check below.
set points {}
foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {double($x1 - $x0) * ($y1 - $y0) < $pitch * $pitch / 4.0} continue
    set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
    set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
}

# REACH
# Every free site, sampled every 2 um along every fourth row, must have a
# group within the reach. Where one has not, a group is added there.
proc spare_farthest {segments points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0.0
    set worst_point {}
    set index 0
    foreach segment $segments {
        if {[incr index] % 4} continue
        lassign $segment y0 y1 x0 x1
        set y [expr {($y0 + $y1) / 2.0}]
        for {set x $x0} {$x <= $x1} {incr x [expr {2 * $dbu}]} {
            set nearest Inf
            foreach point $points {
                lassign $point px py
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $y]
            }
        }
    }
    return [list $worst $worst_point]
}

set grid_groups [llength $points]
lassign [spare_farthest $segments $points] farthest far_point
while {$farthest > $reach} {
    lappend points $far_point
    lassign [spare_farthest $segments $points] farthest far_point
}

# GROUPS
# The cells of a group stand side by side on the row nearest the point,
# leftwards where the row ends. The legalizer gives them their final sites.
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set masters [list $tie_master]
foreach name $::env(SPARE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares.tcl: no cell $name"
    }
    lappend masters $master
}
set group_width 0
foreach master $masters {
    incr group_width [$master getWidth]
}

set count 0
set flops 0
set group 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lassign $point px py
    set best ""
    foreach segment $segments {
        lassign $segment y0 y1 x0 x1 site
        if {$x1 - $x0 < $group_width} continue
        set x [expr {min(max($px - $group_width / 2.0, $x0), $x1 - $group_width)}]
        set distance [expr {abs($x - ($px - $group_width / 2.0)) + abs(($y0 + $y1) / 2.0 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $x $y0 $x0 [$site getWidth]]
            set best_distance $distance
        }
    }
    lassign $best x y row_x site_width
    set x [expr {$row_x + int(($x - $row_x) / $site_width) * $site_width}]
    set name [format "spare_%02d" $group]
    incr group

    set tie_net [odb::dbNet_create $block ${name}_low]
    set kinds {}
    foreach master $masters {
        set kind [string tolower [lindex [split [$master getName] x_] 0]]
        dict incr kinds $kind
        set inst [odb::dbInst_create $block $master ${name}_${kind}_[dict get $kinds $kind]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$master eq $tie_master} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
        }
        # The tree builder stops on a dont_touch sink, so the flops get
        # theirs once the tree stands.
        if {[$master findMTerm CLK] ne "NULL"} {
            incr flops
        } else {
            $inst setDoNotTouch 1
        }
        incr count
    }
    $tie_net setDoNotTouch 1
}
global_connect

puts [format "Spares: %d groups (%d on the grid, %d added for reach) of %d cells, %d cells with %d flops" \
    $group $grid_groups [expr {$group - $grid_groups}] [llength $masters] $count $flops]
puts [format "Spares: %d rectangles of rows, pitch %.1f um, farthest free site %.1f um from a group" \
    [llength $rectangles] [expr {double($pitch) / $dbu}] [expr {$farthest / $dbu}]]
