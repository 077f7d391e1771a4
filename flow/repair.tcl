# Setup and hold repair of bpm_top behind the clock trees, both modes, three corners

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_scenes $results_dir/7_cts.odb {func shift} $corner_names
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc report_scenes {stage} {
  foreach scene [get_scenes *_*] {
    set name [get_name $scene]
    foreach {delay kind} {max setup min hold} {
      set ends [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
      puts [format "repair: %-8s %-11s %-5s worst %s" $stage $name $kind $slack]
    }
  }
  report_tns
  report_tns -min
}
report_scenes before

# Electrical repair
# Clock buffers and the SRAM taps can leave slew and load misses on the
# data side.
repair_design -cap_margin $cap_margin

# Hold margin into the SRAMs
# SRAM inputs need about 1 ns of hold at the slow corner, and the estimate
# before routing is optimistic there, so their clock pins get this much
# extra hold uncertainty while repair runs.
set sram_clock_pins [list]
dict for {key sram} [srams] {
  foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "is_register_clock==1"] {
    lappend sram_clock_pins $pin
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
}

# Setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Slew behind the delay cells
# Hold repair puts slow delay cells in front of SRAM inputs, whose 0.6 ns
# slew limit they then break, so the electrical repair runs once more. It
# also lengthens the reset buffer chains into the engines, whose recovery
# checks then need a last round of setup and hold repair.
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_scenes repaired

# Legal placement
detailed_placement
check_placement -verbose

# Reports without the SRAM margin
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $sram_clock_pins
}
estimate_parasitics -placement
report_scenes placed
report_design_area
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/8_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/8_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/8_repair_electrical.rpt

write_stage 8_repair
