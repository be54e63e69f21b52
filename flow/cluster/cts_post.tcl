set_wire_rc -clock -layer M5

# REGISTER CHAINS
estimate_parasitics -placement
cluster_balance_chains slow
detailed_placement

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
source $::env(CLUSTER_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# CLOCK BUDGETS
# The budgets hold at the slow corner. The fast corner is shown beside it.
cluster_clock_budget slow
cluster_clock_budget fast
