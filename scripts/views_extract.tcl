# SPEF of the filled database

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow queries.tcl]
source [file join [file dirname [info script]] views_common.tcl]
read_db $results_dir/11_fill.odb

set_cut_resistances

# The netlists leave out the pad corners, pad fillers and bond pads, so they are taken out of
# this session too, or every port net of the SPEF would name a bond pad pin. The bond pad metal
# belongs to the pad cell, so the wiring of the port nets stays as it is.
remove_physical_cells

# The kit ships one set of rules, the nominal corner, so the one SPEF serves every corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/$design_top.spef
