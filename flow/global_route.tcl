# Global routing of bpm_top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_scenes $results_dir/8_repair.odb {func shift} $corner_names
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

# Timing and power before recovery
proc report_scenes {stage} {
  foreach scene [get_scenes *_*] {
    set name [get_name $scene]
    puts [format "global_route: %-9s %-10s setup worst %.3f hold worst %.3f" $stage $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Power is compared with the same vectorless activity both times: 0.1
# transitions per core_clk period and a duty of 0.5 on every input,
# carried through the logic. It ranks the two layouts and is no estimate of
# the workload.
proc report_typical_power {stage} {
  lassign [sta::design_power func_typ] internal switching leakage total
  puts [format "global_route: %-9s power func_typ %.2f mW (internal %.2f, switching %.2f, leakage %.4f)" $stage \
    [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
  report_power -scene func_typ > $::reports_dir/9_groute_power_$stage.rpt
}

estimate_parasitics -global_routing
set_power_activity -input -activity 0.1 -duty 0.5
report_scenes routed
report_typical_power routed
set area_routed [cell_area]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [$inst getMaster]
}

# Recovery margin
# Each clock keeps recover_margin of its period as setup slack, in both
# modes. The share is added to the setup uncertainty while the step runs,
# so the repair can aim at zero slack.
proc set_setup_uncertainty {share} {
  foreach mode {func shift} {
    set_mode $mode
    foreach clock [all_clocks] {
      set_clock_uncertainty -setup [expr {$share * [get_property $clock period]}] $clock
    }
  }
  set_mode func
}
set_setup_uncertainty [expr {$setup_uncertainty + $recover_margin}]

proc ends_under_margin {} {
  set ends [dict create]
  foreach mode {func shift} {
    foreach end [find_timing_paths -path_delay max -scenes ${mode}_slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ends $mode,[get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
  }
  return $ends
}
set ends_before [ends_under_margin]

# Cells kept as they are
# Paths already under the margin keep every cell, and the other loads of
# their nets keep their input pins. In a trial without this, recovery
# sized cells on such paths and took the worst func end 8 ps further under
# the margin.
set kept [dict create]
proc keep_loads {net} {
  foreach iterm [$net getITerms] {
    dict set ::kept [$iterm getInst] 1
  }
}
foreach pin [get_pins -hierarchical -filter "direction==output" *] {
  if {[get_property $pin slack_max] < 0} {
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name in the database"
    }
    keep_loads [[$inst findITerm [get_name [get_property $pin liberty_port]]] getNet]
  }
}
set late_cells [dict size $kept]

# SRAM pins
dict for {key sram} [srams] {
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      keep_loads [$iterm getNet]
    }
  }
}

# Clock nets
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"} {
    dict set kept [$driver getInst] 1
  }
}

# Scan-enable tree
set nets [list [pad_core_net scan_en]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
      dict set kept $cell 1
      lappend nets [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    }
  }
}

# Reset trees
# Recovery took a buffer ahead of reset pins (load_slew32729) from buf_4 to
# buf_1, and the router then gave its net a coupling swing of 0.64 of the
# supply, so every driver up the set and reset trees keeps its size.
set nets [dict create]
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [$iterm getNet] 1
    }
  }
}
set nets [dict keys $nets]
set visited [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set driver [$net getFirstOutput]
  if {[dict exists $visited $net] || $driver eq "NULL"} {
    continue
  }
  dict set visited $net 1
  set cell [$driver getInst]
  dict set kept $cell 1
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    lappend nets [[$cell findITerm A] getNet]
  }
}

# Pads and the cells on their core-side nets
# Without the cells on the pad nets, recovery left the net from the
# test_mode pad with a predicted coupling swing of 0.69 of the supply.
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict set kept $inst 1
    foreach pin {p2c c2p} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        keep_loads [$iterm getNet]
      }
    }
  }
}

set marked [list]
dict for {inst value} $kept {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend marked $inst
  }
}
puts "global_route: [dict size $kept] cells kept from recovery, $late_cells of them on or beside [dict size $ends_before] ends under the margin"

# Power recovery
# Cells only change size within their footprint, so delay cells stay delay
# cells and the logic is not rebuilt.
global_route -start_incremental
repair_timing -recover_power 100 -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp
set resized 0
set kept_resized 0
dict for {inst master} $masters {
  if {[$inst getMaster] ne $master} {
    incr resized
    if {[dict exists $kept $inst]} {
      incr kept_resized
    }
  }
}
set area_recovered [cell_area]
puts [format "global_route: recovery resized %d cells (%d of them kept), cell area %.1f to %.1f um2 (%+.1f um2, %+.3f%%)" \
  $resized $kept_resized $area_routed $area_recovered [expr {$area_recovered - $area_routed}] \
  [expr {100.0 * ($area_recovered - $area_routed) / $area_routed}]]
foreach inst $marked {
  $inst setDoNotTouch 0
}

# Hold at every corner
# The margin stays in the uncertainty, so hold repair keeps it as well.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/9_groute_congestion.rpt

# Timing and power after recovery
estimate_parasitics -global_routing
set ends_after [ends_under_margin]
set worse 0
dict for {key slack} $ends_after {
  set before [expr {[dict exists $ends_before $key] ? [dict get $ends_before $key] : 0.0}]
  if {$slack < $before - 0.001} {
    incr worse
    puts [format "global_route: %s %.4f under the margin after recovery, %.4f before" $key $slack $before]
  }
}
puts "global_route: [dict size $ends_before] ends under the margin before recovery, [dict size $ends_after] after, $worse of them new or worse by over 1 ps"
set_setup_uncertainty $setup_uncertainty
report_scenes recovered
report_typical_power recovered
set area_final [cell_area]
puts [format "global_route: recovery and hold repair, cell area %.1f to %.1f um2 (%+.1f um2, %+.3f%%)" \
  $area_routed $area_final [expr {$area_final - $area_routed}] [expr {100.0 * ($area_final - $area_routed) / $area_routed}]]

# Reports
report_tns
report_tns -min
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/9_groute_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/9_groute_electrical.rpt

write_stage 9_groute
