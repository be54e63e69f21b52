# Run as: openroad -no_init -exit scripts/layout_picture.tcl, with QT_QPA_PLATFORM=offscreen and
# PICTURE_LEFS, PICTURE_DEF, PICTURE_OUT and PICTURE_WIDTH (pixels) in the environment.
foreach name {PICTURE_LEFS PICTURE_DEF PICTURE_OUT PICTURE_WIDTH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "layout_picture.tcl: $name is not set"
    }
}

# LAYOUT
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Fill, taps and the straps above M6 would cover the cells and the signal
# routing, so they stay out of the picture.
set hidden {Instances/Physical/* Layers/M7 Layers/M8 Layers/M9 Layers/V7 Layers/V8 Misc/Instances/names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
save_image {*}$options -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_OUT)
puts [format "%s: %d pixels wide for %.3f x %.3f um" $::env(PICTURE_OUT) $::env(PICTURE_WIDTH) \
    $width [expr {double([$die dy]) / $dbu}]]
