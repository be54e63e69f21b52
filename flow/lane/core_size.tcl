# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE SIZE
# Placement, scan, the clock tree and repair are expected to add the
# growth factor to the synthesized cells, which then fill the target share.
set util $::env(LANE_TARGET_UTIL)
set growth $::env(LANE_CELL_GROWTH)
set aspect $::env(LANE_ASPECT)
set core_area [expr {($growth * $cell_area + $macro_area) / $util}]
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$width * $aspect}]

# Widths step by 0.432 um (sites of 0.054 and M5 tracks of 0.048) and
# heights by 2.16 um (rows of 0.27 and M4 tracks of 0.048), so that the
# grids and the macros placed on them stay aligned. Each is rounded to the
# nearest step, since rounding up took the routed lane a point below its
# target.
set width [expr {round($width / 0.432) * 0.432}]
set height [expr {round($height / 2.16) * 2.16}]

# FROZEN OUTLINE
# The top is floorplanned around the lane's outline, so from release 1.3
# the core keeps release 1.1's size and the rule above only reports.
if {[info exists ::env(LANE_CORE_SIZE)] && $::env(LANE_CORE_SIZE) ne ""} {
    puts [format "Lane core: the rule gives %.3f x %.3f um, the frozen outline stands" $width $height]
    lassign $::env(LANE_CORE_SIZE) width height
}
set margin 2.16
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

puts [format "Lane core: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2)" \
    $cell_area $macro_area $width $height [expr {$width * $height}]]
puts [format "Lane core: %.1f%% now, %.1f%% with %.2f times the cells" \
    [expr {100 * ($cell_area + $macro_area) / ($width * $height)}] \
    [expr {100 * ($growth * $cell_area + $macro_area) / ($width * $height)}] $growth]
