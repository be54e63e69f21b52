set view $::env(HANDOFF_VIEW)
set out $::env(CLUSTER_HANDOFF)
file mkdir $out

if {$view eq "layout"} {
    # ABSTRACT
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $out/rdo_cluster.lef

    # PARASITICS
    # The extraction rules hold a single model, so one file serves the
    # slow, typical and fast corners alike.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/rdo_cluster.spef
} elseif {$view in {slow typical fast}} {
    # LIBRARIES OF THE CORNER
    # Only this corner is loaded, because with several the fast view takes
    # the slow corner's clock-to-output.
    set variables {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
    define_corners $view
    set lane_view $::env(LANE_HANDOFF)/rdo_lane_$view.lib
    foreach library [concat $::env([dict get $variables $view]) $::env(HANDOFF_SRAM_LIBS) $lane_view] {
        read_liberty -corner $view $library
    }

    # ROUTED CLUSTER
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $out/rdo_cluster.spef

    # CONSTRAINTS WITHOUT PORT DRIVERS
    # The cluster's SDC sets its port drivers in every mode, and the timing
    # model would count the clock port's driver into every arc. The model
    # is written from a copy without set_driving_cell.
    set in [open $::env(CLUSTER_SDC)]
    set lines [split [read $in] \n]
    close $in
    set sdc $::env(OBJECTS_DIR)/rdo_cluster_$view.sdc
    set copy [open $sdc w]
    puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $copy
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # TIMING VIEW
    write_timing_model -scene $view -library_name rdo_cluster_$view $out/rdo_cluster_$view.lib
} elseif {$view in {func shift}} {
    # SLOW LIBRARIES
    # The port delays refer to the register nearest the mean clock arrival
    # at the slow corner.
    set lane_view $::env(LANE_HANDOFF)/rdo_lane_slow.lib
    foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(HANDOFF_SRAM_LIBS) $lane_view] {
        read_liberty $library
    }

    # ROUTED CLUSTER
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $out/rdo_cluster.spef

    # MODE CONSTRAINTS
    set ::env(SIGNOFF_MODE) $view
    set ::clock_tree_built 1
    read_sdc $::env(CLUSTER_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out/rdo_cluster_$view.sdc
} else {
    error "views.tcl: unknown view $view"
}
