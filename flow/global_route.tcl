# Global routing of bpm_top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_scenes $results_dir/8_repair.odb {func shift} slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routing
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/9_groute_congestion.rpt -verbose

# Timing on the routes, slow corner
estimate_parasitics -global_routing
foreach mode {func shift} {
  foreach {delay kind} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -scenes ${mode}_slow -group_path_count 1 -sort_by_slack]
    puts [format "global_route: %-5s %-5s worst %s" $mode $kind \
      [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]]
  }
}
report_tns
report_tns -min
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/9_groute_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/9_groute_electrical.rpt

write_stage 9_groute
