# Setup repair of bpm_top on the extracted routes, and the route checks

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_scenes $results_dir/10_routed.odb {func shift} slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
read_spef $results_dir/10_routed.spef

# Paths under the margin
# On the first layout of the reset mends, the path from u_engine1.slot[0]
# missed setup at sign-off by 0.16 ns, where the global-route estimate gave
# +0.64 ns. Its long nets had twice the estimated capacitance there
# (u_engine1._03742_, 106 um from a nor3_1: 16 fF estimated, 34 fF at the
# slow corner). The SPEF comes from the extraction that sign-off runs, with
# its slow-corner capacitance.
proc report_setup {stage} {
  foreach mode {func shift} {
    set paths [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 1 -sort_by_slack]
    set ends [find_timing_paths -path_delay max -scenes ${mode}_slow -slack_max $::route_setup_margin \
      -group_path_count 100000 -endpoint_path_count 1]
    puts [format "route_repair: %-8s %-5s setup worst %.3f, %d ends under %.2f ns" $stage $mode \
      [get_property [lindex $paths 0] slack] [llength $ends] $::route_setup_margin]
  }
}
report_setup routed

# Sizing
# Only cells on paths under the margin are sized, every other cell keeps its
# place, and the nets of the changed cells are routed again.
set statuses [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  dict set masters $inst [$inst getMaster]
}
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -sequence size -skip_last_gasp

# Clock skew on the extracted routes
# The tree builder balances with placement estimates, and its buf_1 stages
# gain the most delay from the slow-corner capacitance. On the first layout
# of the reset mends, two buf_1 above the gate of a train_control bank put
# its 17 registers 0.07 ns behind every other core_clk register, and the
# skew with the SRAM pins came to 0.614 ns. Where a clock's sinks spread
# over more than route_clock_skew, the slowest buf_1 or buf_2 on the clock
# path of the latest sink is sized up one step, and the step is kept only
# if the spread shrinks.
proc clock_sink_groups {} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set clock [lindex $clocks 0]
    set scale [expr {[get_property $clock period] / [$clock period]}]
    lassign [lmap edge [$clock waveform] {expr {$edge * $scale}}] rise_time fall_time
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set inverted [expr {abs(($rise - $fall_time) - ($fall - $rise_time)) < abs(($rise - $rise_time) - ($fall - $fall_time))}]
    dict lappend groups [list [get_name $clock] $inverted [expr {$inverted ? $fall_time : $rise_time}]] $pin
  }
  return $groups
}

proc clock_spread {key pins} {
  set offset [lindex $key 2]
  set sinks [lsort -real -index 0 [lmap pin $pins {list [expr {[get_property $pin arrival_max_rise] - $offset}] $pin}]]
  return [list [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}] [lindex $sinks end 1]]
}

proc clock_path_buffers {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  set buffers [list]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend buffers $cell
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

set clock_sized 0
set tried [dict create]
dict for {key pins} [clock_sink_groups] {
  lassign [clock_spread $key $pins] spread latest
  puts [format "route_repair: %s %s sinks spread %.3f ns before sizing" [lindex $key 0] \
    [expr {[lindex $key 1] ? "fall" : "rise"}] $spread]
  for {set round 0} {$spread > $route_clock_skew && $round < 20} {incr round} {
    set slowest ""
    set slowest_delay 0.0
    foreach cell [clock_path_buffers $latest] {
      set master [[$cell getMaster] getName]
      if {[dict exists $tried $cell] || $master ni {sg13g2_buf_1 sg13g2_buf_2}} {
        continue
      }
      set input [get_pins [$cell getName]/A]
      set output [get_pins [$cell getName]/X]
      set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
      if {$delay > $slowest_delay} {
        set slowest $cell
        set slowest_delay $delay
      }
    }
    if {$slowest eq ""} {
      break
    }
    dict set tried $slowest 1
    set master [[$slowest getMaster] getName]
    set larger [dict get {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4} $master]
    replace_cell [$slowest getName] $larger
    lassign [clock_spread $key $pins] new_spread new_latest
    if {$new_spread < $spread} {
      puts [format "route_repair: %s %s to %s, spread %.3f ns" [$slowest getName] $master $larger $new_spread]
      incr clock_sized
      set spread $new_spread
      set latest $new_latest
    } else {
      replace_cell [$slowest getName] $master
    }
  }
}

# Legalization of the sized cells
set changed [list]
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    error "the repair added [$inst getName], which sizing alone can not do"
  }
  if {[$inst getMaster] ne [dict get $masters $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# Routes of the changed cells
set nets [dict create]
set report [open $reports_dir/10_route_sized.txt w]
foreach inst $changed {
  puts $report "[$inst getName] [[dict get $masters $inst] getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
close $report
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "route_repair: sized [llength $changed] cells, $clock_sized of them clock buffers, [dict size $nets] nets routed again"
report_setup sized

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
