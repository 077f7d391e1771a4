# Filler cells of bpm_top and the DEF for the GDS

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_libraries
read_db $results_dir/10_route.odb

# Decap cells are left out, because next to some cells they break the kit's
# Metal1 spacing rule.
filler_placement $filler_cells
global_connect
check_placement

write_stage 11_fill
write_def $results_dir/11_fill.def
