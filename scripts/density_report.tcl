# Placement density, buffers, worst setup endpoints and routing use of bpm_top by area of the core

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl
set database [expr {[info exists ::env(DENSITY_DB)] ? $::env(DENSITY_DB) : "$results_dir/10_route.odb"}]
set areas_file [expr {[info exists ::env(DENSITY_AREAS)] ? $::env(DENSITY_AREAS) : "$reports_dir/density_areas.tcl"}]
set groute_file [expr {[info exists ::env(DENSITY_GROUTE)] ? $::env(DENSITY_GROUTE) : "$reports_dir/density_groute.tcl"}]
set parasitics [expr {[info exists ::env(DENSITY_PARASITICS)] ? $::env(DENSITY_PARASITICS) : "global_routing"}]
set report_file $reports_dir/density.txt
set cells_file $reports_dir/density_cells.txt
set worst_count 100
foreach file [list $database $areas_file $groute_file] {
  if {![file exists $file]} {
    error "density_report: no file $file"
  }
}
if {$parasitics ni {placement global_routing}} {
  error "density_report: DENSITY_PARASITICS must be placement or global_routing, not $parasitics"
}
file delete $report_file $cells_file
source $areas_file
source $groute_file
foreach name {engine0 engine1 engine2 engine3 column_north column_south fifo_b_east} {
  if {![dict exists $density_areas $name]} {
    error "density_report: $areas_file has no area $name"
  }
}
read_scenes $database func slow
set block [ord::get_db_block]
set core [$block getCoreArea]
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne $density_core} {
  error "density_report: the core of $database differs from that of the measured areas"
}

# Areas
# The engines, the two column halves and the rest of the core do not overlap, and the strip
# east of FIFO B lies inside the south half. A cell or endpoint counts where its centre lies.
set rows_shown {engine0 engine1 engine2 engine3 column_north column_south fifo_b_east rest core}
set labels {
  engine0 "engine 0" engine1 "engine 1" engine2 "engine 2" engine3 "engine 3"
  column_north "column north" column_south "column south" fifo_b_east "  east of FIFO B"
  rest "rest of core" core "core"
}
proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
proc areas_at {x y} {
  if {![in_boxes $x $y [list $::density_core]]} {
    return {}
  }
  set names [list core]
  set part rest
  foreach name {engine0 engine1 engine2 engine3 column_north column_south} {
    if {[in_boxes $x $y [dict get $::density_areas $name]]} {
      set part $name
      break
    }
  }
  lappend names $part
  if {[in_boxes $x $y [dict get $::density_areas fifo_b_east]]} {
    lappend names fifo_b_east
  }
  return $names
}
proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
}
proc overlap {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  set box [list [expr {max($x1, $u1)}] [expr {max($y1, $v1)}] [expr {min($x2, $u2)}] [expr {min($y2, $v2)}]]
  return [expr {[lindex $box 2] > [lindex $box 0] && [lindex $box 3] > [lindex $box 1] ? $box : {}}]
}

set figures [dict create]
foreach name $rows_shown {
  dict set figures $name [dict create region 0.0 free 0.0 cells 0.0 hold_area 0.0 clock_area 0.0 \
    hold 0 clock 0 worst 0 worst_slack ""]
}
proc add {name key value} {
  dict set ::figures $name $key [expr {[dict get $::figures $name $key] + $value}]
}

# Region and free area
# Rows are cut at the macro halos, so the free area of an area is the row area in it, less
# the placement blockages over those rows.
dict set density_areas core [list $density_core]
dict for {name boxes} $density_areas {
  foreach box $boxes {
    add $name region [box_area $box]
  }
}
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr row_count
  dict for {name boxes} $density_areas {
    foreach area_box $boxes {
      set piece [overlap $row_box $area_box]
      if {$piece eq ""} {
        continue
      }
      add $name free [box_area $piece]
      foreach blockage $blockages {
        set cut [overlap $piece $blockage]
        if {$cut ne ""} {
          add $name free [expr {-[box_area $cut]}]
        }
      }
    }
  }
}
if {$row_count == 0} {
  error "density_report: $database has no rows"
}
dict unset density_areas core
foreach key {region free} {
  set rest [dict get $figures core $key]
  foreach name {engine0 engine1 engine2 engine3 column_north column_south} {
    set rest [expr {$rest - [dict get $figures $name $key]}]
  }
  dict set figures rest $key $rest
}
foreach name {engine0 engine1 engine2 engine3 column_north column_south} {
  if {[dict get $figures $name free] <= 0} {
    error "density_report: $name has no free area"
  }
}

# Units
# A cell belongs to the top-level instance in its name. Cells that the layout steps added carry
# no such name: a clock buffer joins the clock unit, another buffer, inverter or delay cell the
# unit that drives it, and any other cell the unit of most cells on its nets.
set unit_patterns {
  {^u_engine0[./]} engine0
  {^u_engine1[./]} engine1
  {^u_engine2[./]} engine2
  {^u_engine3[./]} engine3
  {^u_(adc_capture|fifo|reader)_a[./]} adc_a
  {^u_(adc_capture|fifo|reader)_b[./]} adc_b
  {^u_position[./]} position
  {^u_results[./]} results
  {^u_train_control[./]} train
  {^u_(regs|ring)[./]} registers
  {^u_output[./]} output
  {^u_clock_reset[./]} clock
  {^u_scan_out_\d+[./]} scan
  {^scan_lockup} scan
}
set unit_names {engine0 engine1 engine2 engine3 adc_a adc_b position results train registers output clock scan other}
set scan_ports {scan_en test_mode}

proc is_filler {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
    || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]}]
}
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set unit_of [dict create]
set clock_buffers [dict create]
set open_cells [list]
set cells [list]
set pad_ports [dict create]
foreach port $scan_ports {
  dict set pad_ports [pad_instance {} $port] scan
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set unit ""
  foreach {pattern key} $unit_patterns {
    if {[regexp $pattern $name]} {
      set unit $key
      break
    }
  }
  if {![$master isCore]} {
    if {$unit ne "" && [$master isBlock]} {
      dict set unit_of $inst $unit
    }
    continue
  }
  if {[is_filler $master]} {
    continue
  }
  lappend cells $inst
  set net [output_net $inst]
  set clock_buffer [expr {[regexp {^sg13g2_(buf|inv)} [$master getName]] && $net ne "NULL" && [$net getSigType] eq "CLOCK"}]
  if {$clock_buffer} {
    dict set clock_buffers $inst 1
  }
  if {$unit eq "" && $clock_buffer} {
    set unit clock
  }
  if {$unit eq ""} {
    lappend open_cells $inst
  } else {
    dict set unit_of $inst $unit
  }
}
set named [expr {[llength $cells] - [llength $open_cells]}]

# A buffer tree on a tie cell has no named cell behind it, so once the drivers are exhausted
# its buffers vote by their loads as well.
set buffers_vote 0
set changed 1
while {$changed} {
  set changed 0
  set still_open [list]
  set found [dict create]
  foreach inst $open_cells {
    set unit ""
    if {[is_buffer [$inst getMaster]]} {
      set driver [lindex [source_of [[$inst findITerm A] getNet]] 0]
      if {$driver ne "NULL"} {
        set source [$driver getInst]
        if {[dict exists $unit_of $source]} {
          set unit [dict get $unit_of $source]
        } elseif {[dict exists $pad_ports $source]} {
          set unit [dict get $pad_ports $source]
        } elseif {![[$source getMaster] isPad] && !$buffers_vote} {
          lappend still_open $inst
          continue
        }
      }
    }
    if {$unit eq ""} {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach neighbour [$net getITerms] {
          set other [$neighbour getInst]
          if {$other ne $inst && [dict exists $unit_of $other]} {
            dict incr votes [dict get $unit_of $other]
          }
        }
      }
      set best 0
      dict for {key count} $votes {
        if {$count > $best} {
          set unit $key
          set best $count
        }
      }
    }
    if {$unit eq ""} {
      lappend still_open $inst
    } else {
      dict set found $inst $unit
      set changed 1
    }
  }
  set unit_of [dict merge $unit_of $found]
  set open_cells $still_open
  if {!$changed && !$buffers_vote && [llength $open_cells] > 0} {
    set buffers_vote 1
    set changed 1
  }
}
foreach inst $open_cells {
  dict set unit_of $inst other
}
puts [format "density_report: %d cells, %d named by unit, %d joined one by their nets, %d left as other" \
  [llength $cells] $named [expr {[llength $cells] - $named - [llength $open_cells]}] [llength $open_cells]]

# Cell area
# Filler, tap and endcap cells are left out. Hold buffers carry the name that hold repair
# gives them, and clock buffers are the buffers and inverters that drive a clock net.
set unit_area [dict create]
set cells_out [open $cells_file w]
puts $cells_out "# Generated by make density: standard cells by unit, boxes in um"
puts $cells_out [list database $database]
puts $cells_out [list core {*}[lmap value $density_core {microns $value}]]
dict for {name boxes} $density_areas {
  foreach box $boxes {
    puts $cells_out [list area $name {*}[lmap value $box {microns $value}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    puts $cells_out [list macro [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] \
      {*}[lmap value $margins {microns $value}]]
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  set unit [dict get $unit_of $inst]
  puts $cells_out [list cell $unit [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lassign [location $inst] x y
  set hold [regexp $hold_buffer_pattern [$inst getName]]
  set clock [dict exists $clock_buffers $inst]
  foreach name [areas_at $x $y] {
    add $name cells $area
    dict set unit_area $name $unit [expr {([dict exists $unit_area $name $unit] ? [dict get $unit_area $name $unit] : 0.0) + $area}]
    if {$hold} {
      add $name hold 1
      add $name hold_area $area
    }
    if {$clock} {
      add $name clock 1
      add $name clock_area $area
    }
  }
}
close $cells_out

# Worst setup endpoints
# The worst endpoints of func at the slow corner, one path each, over every path group.
if {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set paths [find_timing_paths -path_delay max -scenes func_slow -group_path_count $worst_count -endpoint_path_count 1 \
  -sort_by_slack]
set endpoints [list]
foreach path $paths {
  lappend endpoints [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set endpoints [lrange [lsort -real -index 0 $endpoints] 0 [expr {$worst_count - 1}]]
if {[llength $endpoints] < $worst_count} {
  error "density_report: only [llength $endpoints] setup endpoints found"
}
set outside 0
foreach entry $endpoints {
  lassign $entry slack pin
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set names {}
  if {[string first / $pin] >= 0 && $inst ne "NULL"} {
    lassign [location $inst] x y
    set names [areas_at $x $y]
  }
  if {[llength $names] == 0} {
    incr outside
  }
  foreach name $names {
    add $name worst 1
    set worst [dict get $figures $name worst_slack]
    if {$worst eq "" || $slack < $worst} {
      dict set figures $name worst_slack $slack
      dict set figures $name worst_pin $pin
    }
  }
}
set slack_range [format "%.3f to %.3f ns" [lindex $endpoints 0 0] [lindex $endpoints end 0]]

# Table
set lines [list]
lappend lines "Placement density of $design_top by area"
lappend lines "database $database, areas from $areas_file, $parasitics parasitics"
lappend lines ""
set columns "%-16s %7s %7s %7s %7s %6s %8s %6s %8s %6s %8s %6s %6s %5s"
lappend lines [format $columns area region free cells density hold hold clock clock worst worst route hot over]
lappend lines [format $columns "" mm2 mm2 mm2 % count um2 count um2 count ns use% % count]
foreach name $rows_shown {
  set entry [dict get $figures $name]
  set density [expr {[dict get $entry free] > 0 ? 100.0 * [dict get $entry cells] / [dict get $entry free] : 0.0}]
  set slack [dict get $entry worst_slack]
  if {$slack eq ""} {
    set slack -
  } else {
    set slack [format %.3f $slack]
  }
  if {$density_groute eq "none"} {
    set use -
    set hot -
    set over -
  } else {
    lassign [dict get $density_groute $name] capacity usage hot_count over count
    set use [format %.1f [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]]
    set hot [format %.2f [expr {$count > 0 ? 100.0 * $hot_count / $count : 0.0}]]
  }
  lappend lines [format "%-16s %7.3f %7.3f %7.3f %7.1f %6d %8.0f %6d %8.0f %6d %8s %6s %6s %5s" \
    [dict get $labels $name] [expr {[dict get $entry region] / 1e6}] [expr {[dict get $entry free] / 1e6}] \
    [expr {[dict get $entry cells] / 1e6}] $density [dict get $entry hold] [dict get $entry hold_area] \
    [dict get $entry clock] [dict get $entry clock_area] [dict get $entry worst] $slack $use $hot $over]
}
lappend lines ""
lappend lines "free: row area, the rows being cut at the macro halos, less placement blockages"
lappend lines "cells: standard cells without filler, tap and endcap cells (hold and clock buffers included)"
lappend lines "density: cells over free area"
lappend lines "worst: the $worst_count worst func setup endpoints at the slow corner ($slack_range), by the cell that holds them"
if {$outside > 0} {
  lappend lines "       $outside of them are ports or lie outside the core"
}
if {$density_groute eq "none"} {
  lappend lines "route: the global-route database carries no usage, see $groute_file"
} else {
  lappend lines "route use: global-route usage over capacity of $signal_layers in the gcells not over a macro"
  lappend lines "hot: share of those layer gcells at 90% of capacity or more, over: layer gcells beyond capacity"
}

# Worst endpoint of each area
lappend lines ""
lappend lines "Worst of the $worst_count endpoints in each area"
foreach name $rows_shown {
  if {[dict exists $figures $name worst_pin]} {
    lappend lines [format "%-16s %7.3f  %s" [dict get $labels $name] [dict get $figures $name worst_slack] \
      [dict get $figures $name worst_pin]]
  }
}

# Cell area by unit
lappend lines ""
lappend lines "Cell area by unit (mm2)"
set header [format "%-16s" unit]
foreach name $rows_shown {
  append header [format " %8s" [string map {engine e column_ col_ fifo_b_east fifo_b_e} $name]]
}
lappend lines $header
foreach unit $unit_names {
  set line [format "%-16s" $unit]
  foreach name $rows_shown {
    set value [expr {[dict exists $unit_area $name $unit] ? [dict get $unit_area $name $unit] : 0.0}]
    append line [format " %8.3f" [expr {$value / 1e6}]]
  }
  lappend lines $line
}

set file [open $report_file w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
puts "density_report: wrote $report_file and $cells_file"
