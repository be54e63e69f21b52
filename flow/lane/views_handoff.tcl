set view $::env(HANDOFF_VIEW)
set out $::env(LANE_HANDOFF)
file mkdir $out

if {$view eq "parasitics"} {
    # PARASITICS
    # The extraction rules hold a single model, so one file serves the
    # slow, typical and fast corners alike.
    read_db $::env(RESULTS_DIR)/6_final.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/rdo_lane.spef
} elseif {$view in {func shift}} {
    # SLOW LIBRARIES
    # The port delays refer to the register nearest the mean clock arrival
    # at the slow corner.
    foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }

    # ROUTED LANE
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $out/rdo_lane.spef

    # MODE CONSTRAINTS
    set ::env(SIGNOFF_MODE) $view
    set ::clock_tree_built 1
    read_sdc $::env(LANE_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out/rdo_lane_$view.sdc
} else {
    error "views_handoff.tcl: unknown view $view"
}
