# Electrical repair, antennas and detailed routing of the ECO's changed nets

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]

# Changes of the patch
# New registers bring new hold paths, so they need every corner.
set free_nets [dict create]
set registers 0
set register_names [list]
set changes [open $reports_dir/eco_changes.txt]
set section ""
foreach line [split [read $changes] \n] {
  if {[regexp {^(\w+) (\d+)$} $line -> section count]} {
    if {$section eq "registers"} {
      set registers $count
    }
    continue
  }
  if {$section eq "rerouted" && [string trim $line] ne ""} {
    dict set free_nets [string trim $line] 1
  }
  if {$section eq "registers" && [string trim $line] ne ""} {
    lappend register_names [string trim $line]
  }
}
close $changes
set corners [expr {$registers > 0 ? $corner_names : "slow"}]

read_scenes $results_dir/eco_patched.odb {func shift} $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc report_worst {stage} {
  estimate_parasitics -global_routing
  foreach mode {func shift} {
    foreach corner $::corners {
      foreach {delay kind} {max setup min hold} {
        set ends [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack]
        puts [format "eco: %-8s %-5s %-5s %-5s worst %s" $stage $mode $kind $corner \
          [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]]
      }
    }
  }
}
report_worst patched

# Loads and slews of the new cones
# Every other cell stays where it is while the repair buffers are legalized.
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# Only the nets that the patch changed may be buffered, and only its own gates resized.
set prefix $::env(ECO_PREFIX)
set held [list]
foreach inst [$block getInsts] {
  if {![string match ${prefix}_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {![string match ${prefix}_* [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design -cap_margin $cap_margin

# Hold repair of the new registers' paths
# Their data and scan paths are short, and the hold margin of the flow holds
# here too. Only the patch's nets may take the buffers, which keep the names
# that the hold report counts.
if {$registers > 0} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
}
foreach object $held {
  $object setDoNotTouch 0
}
set added [list]
set hold_added [list]
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    continue
  }
  if {[regexp $hold_buffer_pattern [$inst getName]]} {
    lappend hold_added $inst
  } else {
    lappend added $inst
    $inst rename ${prefix}_buffer_[llength $added]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/eco_groute_congestion.rpt
puts "eco: electrical repair added [llength $added] cells, hold repair [llength $hold_added]"
set report [open $reports_dir/eco_repair.txt w]
foreach inst [concat $added $hold_added] {
  puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report
report_worst repaired

# Paths of the new registers
# Worst slack into their data and scan inputs and out of them, for each mode
# and corner, with the global-route estimates.
if {$registers > 0} {
  set report [open $reports_dir/eco_registers.txt w]
  puts $report [format "%-48s %-5s %-5s %-5s %9s %9s %9s" register mode corner check "D (ns)" "SCD (ns)" "Q (ns)"]
  foreach name $register_names {
    foreach mode {func shift} {
      foreach corner $corners {
        foreach {delay kind} {max setup min hold} {
          set slacks [list]
          foreach selection [list [list -to [get_pins $name/D]] [list -to [get_pins $name/SCD]] \
                               [list -from [get_pins $name/CLK]]] {
            set paths [find_timing_paths {*}$selection -path_delay $delay -scenes ${mode}_$corner \
                         -group_path_count 1 -sort_by_slack]
            lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
          }
          puts $report [format "%-48s %-5s %-5s %-5s %9s %9s %9s" $name $mode $corner $kind {*}$slacks]
        }
      }
    }
  }
  close $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/eco_electrical.rpt

# Antenna repair on the global routes, and detailed routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports_dir/10_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_stage 10_route

# Checks
# Router violations are counted from the marker file of the last
# iteration. Without that file the count stays unknown, which fails the
# route target.
set router_violations unknown
if {[file exists $reports_dir/10_route_drc.rpt]} {
  set router_violations 0
  set drc_file [open $reports_dir/10_route_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr router_violations
    }
  }
  close $drc_file
}

# Pins that touch (a pad and its bond pad, a port on a pad) need no wire
# between them, so a net without wire is unrouted only where its pins fall
# into more than one touching group.
proc pins_touch {boxes} {
  set group [list [lindex $boxes 0]]
  set rest [lrange $boxes 1 end]
  set grown 1
  while {$grown && [llength $rest] > 0} {
    set grown 0
    set left [list]
    foreach box $rest {
      lassign $box x1 y1 x2 y2
      set touching 0
      foreach member $group {
        lassign $member u1 v1 u2 v2
        if {$x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} {
          set touching 1
          break
        }
      }
      if {$touching} {
        lappend group $box
        set grown 1
      } else {
        lappend left $box
      }
    }
    set rest $left
  }
  return [expr {[llength $rest] == 0}]
}

set unrouted_nets 0
set unrouted [open $reports_dir/10_route_unrouted.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net getWire] ne "NULL"} {
    continue
  }
  set boxes [list]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $boxes] > 1 && ![pins_touch $boxes]} {
    puts $unrouted [$net getName]
    incr unrouted_nets
  }
}
close $unrouted

set antenna_violations [check_antennas -report_file $reports_dir/10_route_antennas.rpt]

set summary [open $reports_dir/10_route_summary.txt w]
foreach name {router_violations unrouted_nets antenna_violations} {
  puts $summary "$name [set $name]"
  puts "detail_route: $name [set $name]"
}
close $summary
