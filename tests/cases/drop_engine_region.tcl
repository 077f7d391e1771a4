# Floorplan database without the region of engine 2, in which the density report must find no engine area

read_db $::env(RESULTS_DIR)/1_floorplan.odb
set region [[ord::get_db_block] findRegion engine2]
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
write_db $::env(RESULTS_DIR)/bad_no_region.odb
