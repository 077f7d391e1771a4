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
