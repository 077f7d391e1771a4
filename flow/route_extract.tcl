# Extraction of the routed bpm_top for the setup repair, as sign-off extracts it

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
foreach file $lef_files {
  read_lef $file
}
read_def $results_dir/10_routed.def

set_cut_resistances
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/10_routed_nominal.spef

# Slow corner
# Sign-off times the slow corner with the capacitance of the nominal rules
# scaled by route_slow_capacitance, so the SPEF states its unit that way.
set nominal [open $results_dir/10_routed_nominal.spef]
set slow [open $results_dir/10_routed.spef w]
set scaled 0
while {!$scaled && [gets $nominal line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $route_slow_capacitance PF"
    set scaled 1
  }
  puts $slow $line
}
if {!$scaled} {
  error "the SPEF of the routed design has no capacitance unit of 1 PF to scale"
}
fcopy $nominal $slow
close $nominal
close $slow
file delete $results_dir/10_routed_nominal.spef
