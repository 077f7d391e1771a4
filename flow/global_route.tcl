# Global routing of bpm_top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_scenes $results_dir/8_repair.odb {func shift} slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM antenna cells
# The SRAM views carry no antenna values, so the router's antenna repair
# cannot see the gates behind an SRAM input, nor the wire that an SRAM
# output adds to the gates it drives. A diode cell is put beside each SRAM
# input and each gate on an SRAM output. Inputs held by a tie cell are left
# out, because the tie cell's output is a diffusion of its own.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net iterm} {
  set name sram_antenna_[incr ::diodes]
  set inst [odb::dbInst_create $::block $::diode_master $name]
  [$inst findITerm $::antenna_pin] connect $net
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
dict for {key sram} [srams] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        add_diode $net $iterm
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $sram} {
          add_diode $net $load
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement
puts "global_route: $diodes antenna cells beside SRAM pins"

# Routing
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The congestion report is written only where there is overflow, so an old
# one is removed first.
file delete $reports_dir/9_groute_congestion.rpt
global_route -congestion_report_file $reports_dir/9_groute_congestion.rpt -verbose

# Loads and hold on the routes
# The loads of the routes exceed the placement estimate, so the electrical
# repair runs once more on them. In shift the ring and ADC trees, short and
# fed from the core_clk pad, launch into core registers about 1 ns down the
# core_clk tree. The routed estimate of those paths came out about 0.2 ns
# shorter than the placed one, so hold is repaired once more here too, with
# incremental routing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/9_groute_congestion.rpt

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
