# Placed database with FIFO A turned the wrong way round, which the floorplan check must refuse

read_db $::env(RESULTS_DIR)/6_placed.odb
set inst [[ord::get_db_block] findInst u_fifo_a.u_sram.u_macro]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R270
$inst setLocation $x $y
write_db $::env(RESULTS_DIR)/bad_macro_rotation.odb
