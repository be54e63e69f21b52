# REGIONS
# The regions have kept the global placer off the lanes. They go now,
# because the legalizer keeps every cell outside all groups out of them,
# which pushed repair and clock buffers up to 174 um away.
set block [ord::get_db_block]
set groups [llength [$block getGroups]]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "Cluster regions: $groups groups released after global placement"

source $::env(COMMON_FLOW)/spares.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
