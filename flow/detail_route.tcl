# Antenna repair and detailed routing of bpm_top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_scenes $results_dir/9_groute.odb {func shift} slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Antenna repair on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement

# Detailed routing
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports_dir/10_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
write_stage 10_routed
write_def $results_dir/10_routed.def
