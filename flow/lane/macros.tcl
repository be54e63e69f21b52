proc lane_find_macro {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc lane_tracks {block layer} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set values {}
    foreach value [$grid getGridY] {
        dict set values $value 1
    }
    return $values
}

proc lane_pin_y {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    error "macros.tcl: [$inst getName] has no signal pin"
}

# The macro goes on the placement grid, at the nearest spot from which its
# first signal pin lands on an M4 track, the layer that reaches it. A
# stacked macro only moves up, away from the one below.
proc lane_place {grid inst orient x y {signs {1 -1}}} {
    set x [expr {[dict get $grid left] + (($x - [dict get $grid left]) / [dict get $grid site]) * [dict get $grid site]}]
    set y [expr {[dict get $grid bottom] + (($y - [dict get $grid bottom]) / [dict get $grid row]) * [dict get $grid row]}]
    $inst setOrient $orient
    for {set step 0} {$step < 64} {incr step} {
        foreach sign $signs {
            $inst setLocation $x [expr {$y + $sign * $step * [dict get $grid row]}]
            if {[dict exists [dict get $grid m4] [lane_pin_y $inst]]} {
                return
            }
        }
    }
    error "macros.tcl: no place on the tracks near ($x, $y) for [$inst getName]"
}

# The forward column stands on the west edge and the inverse column on the
# east edge, each from the south up: two tiles, then the kernel. The west
# column is mirrored so that the pins of both face the logic. The result
# RAM stands at the south centre, with the port registers between it and
# the edge. Turned by 90 degrees its M4 pins face the port edge, but the
# router then finds no access to any of them (DRT-0073), so it stands
# upright and mirrored, its pins facing east towards the output ports.
proc lane_place_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set grid [dict create left [$core xMin] bottom [$core yMin] site [$site getWidth] row [$site getHeight] \
        m4 [lane_tracks $block M4]]
    set base [expr {[$core yMin] + round(10.8 * $dbu)}]
    set halo [expr {round(2.0 * $dbu)}]

    # WEST COLUMN
    set fwd_tile_0 [lane_find_macro $block fakeregfile_64x64 *u_fwd_tile_0*]
    set fwd_tile_1 [lane_find_macro $block fakeregfile_64x64 *u_fwd_tile_1*]
    set kernel_fwd [lane_find_macro $block fakeram_256x128 *u_kernel_fwd*]
    lane_place $grid $fwd_tile_0 MY [$core xMin] $base
    lane_place $grid $fwd_tile_1 MY [$core xMin] [[$fwd_tile_0 getBBox] yMax] 1
    lane_place $grid $kernel_fwd MY [$core xMin] [[$fwd_tile_1 getBBox] yMax] 1

    # EAST COLUMN
    # Flush with the core's edge, so that no short row is left beside it.
    set inv_tile_0 [lane_find_macro $block fakeregfile_64x64 *u_inv_tile_0*]
    set inv_tile_1 [lane_find_macro $block fakeregfile_64x64 *u_inv_tile_1*]
    set kernel_inv [lane_find_macro $block fakeram_256x128 *u_kernel_inv*]
    foreach {east west} [list $inv_tile_0 $fwd_tile_0 $inv_tile_1 $fwd_tile_1 $kernel_inv $kernel_fwd] {
        lane_place $grid $east R0 [expr {[$core xMax] - [[$east getMaster] getWidth]}] [[$west getBBox] yMin]
    }

    # RESULT RAM
    # Six sites west of the centre. Centred, the first VSS strap on M5 east
    # of it fell between the grid's cut and the rows' cut, so the rows
    # beside it hung from the next strap 5.4 um away on their M2 rails, the
    # lane's worst drop (2.97 mV against 2.06 anywhere else).
    set result [lane_find_macro $block fakeram_256x64 *u_result*]
    set width [[$result getMaster] getWidth]
    set shift [expr {6 * [dict get $grid site]}]
    lane_place $grid $result MY [expr {([$core xMin] + [$core xMax] - $width) / 2 - $shift}] $base

    # KEEP-OUTS
    # Rows are cut round the macros by the tap step; these blockages keep
    # the global placer out of the same halo.
    foreach inst [list $fwd_tile_0 $fwd_tile_1 $kernel_fwd $inv_tile_0 $inv_tile_1 $kernel_inv $result] {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        $inst setPlacementStatus FIRM
        puts [format "Lane macro %-24s %-4s (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

lane_place_macros
