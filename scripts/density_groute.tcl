# Global-route use of the signal layers of bpm_top in each measured area

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl
set database [expr {[info exists ::env(DENSITY_GROUTE_DB)] ? $::env(DENSITY_GROUTE_DB) : "$results_dir/9_groute.odb"}]
set areas_file [expr {[info exists ::env(DENSITY_AREAS)] ? $::env(DENSITY_AREAS) : "$reports_dir/density_areas.tcl"}]
set groute_file [expr {[info exists ::env(DENSITY_GROUTE)] ? $::env(DENSITY_GROUTE) : "$reports_dir/density_groute.tcl"}]
foreach file [list $database $areas_file] {
  if {![file exists $file]} {
    error "density_groute: no file $file"
  }
}
source $areas_file
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne $density_core} {
  error "density_groute: the core of $database differs from that of the measured areas"
}

proc area_of {x y} {
  dict for {name boxes} $::density_areas {
    if {$name eq "fifo_b_east"} {
      continue
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        return $name
      }
    }
  }
  return rest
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

# Usage grid
# Global routing leaves each gcell's capacity and usage per layer in the database. A
# database without them is reported as such, and the density report says so.
set grid [$block getGCellGrid]
set layers [list]
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] low high
for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set file [open $groute_file w]
puts $file "# Global-route use of $signal_layers per measured area, read from $database"
set capacity_total 0.0
if {$grid ne "NULL"} {
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  foreach layer $layers {
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set capacity_total [expr {$capacity_total + [$grid getCapacity $layer $i [expr {[llength $ys] / 2}]]}]
    }
  }
}
if {$capacity_total == 0} {
  puts $file [list set density_groute none]
  close $file
  puts "density_groute: $database carries no global-route capacity or usage"
  return
}

# Gcells by area
# A gcell belongs to the area that holds its centre. Gcells over a macro are left out, because
# the macro's obstructions count as usage there. A layer of a gcell is hot at 90% of its
# capacity and over when its usage exceeds the capacity.
set macro_boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set over_macros 0
set sums [dict create]
foreach name [concat core rest [dict keys $density_areas]] {
  dict set sums $name {0.0 0.0 0 0 0}
}
set die [$block getDieArea]
set xs [concat $xs [$die xMax]]
set ys [concat $ys [$die yMax]]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
  if {$x < [$core xMin] || $x >= [$core xMax]} {
    continue
  }
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
    if {$y < [$core yMin] || $y >= [$core yMax]} {
      continue
    }
    if {[in_boxes $x $y $macro_boxes]} {
      incr over_macros
      continue
    }
    set names [list core [area_of $x $y]]
    if {[in_boxes $x $y [dict get $density_areas fifo_b_east]]} {
      lappend names fifo_b_east
    }
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set hot [expr {$capacity > 0 && $usage >= 0.9 * $capacity}]
      set over [expr {$usage > $capacity}]
      foreach name $names {
        lassign [dict get $sums $name] capacity_sum usage_sum hot_count over_count count
        dict set sums $name [list [expr {$capacity_sum + $capacity}] [expr {$usage_sum + $usage}] \
          [expr {$hot_count + $hot}] [expr {$over_count + $over}] [expr {$count + 1}]]
      }
    }
  }
}
puts $file [list set density_groute $sums]
close $file
dict for {name entry} $sums {
  lassign $entry capacity usage hot over count
  puts [format "density_groute: %-13s use %5.1f%%, %d of %d layer gcells hot, %d over" $name \
    [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] $hot $count $over]
}
puts "density_groute: $over_macros gcells over macros left out"
puts "density_groute: wrote $groute_file"
