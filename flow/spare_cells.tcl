# Spare cell groups, sourced after detailed placement while the engine regions stand

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Spare areas
# The engine regions, and the centre column between the two stacks of tap
# SRAMs over the whole core height.
set spare_areas [list]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set column_left [$core xMin]
set column_right [$core xMax]
set keepouts [list]
set reach [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
dict for {key inst} [srams] {
  set box [$inst getBBox]
  if {[regexp {^tap[01]} $key]} {
    set column_left [expr {max($column_left, [$box xMax])}]
  } elseif {[regexp {^tap[23]} $key]} {
    set column_right [expr {min($column_right, [$box xMin])}]
  }
  lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
lappend spare_areas [list $column_left [$core yMin] $column_right [$core yMax]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Grid
set pitch [expr {round($spare_pitch * $dbu)}]
set points [list]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[inside $x $y $spare_areas] && ![inside $x $y $keepouts]} {
      lappend points [list $x $y]
    }
  }
}

# Groups
# Each group starts with all its cells on the grid point, and the
# legalizer spreads them over the free sites around it.
set clock_net [pad_core_net core_clk]
set spare_points [dict create]
set spare_nets [list]
set ties [dict create]

proc spare_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::spare_points $inst [list $x $y]
  return $inst
}

# Tie net of a group at a level, with a new tie cell once the last one
# drives spare_tie_fanout pins. The net must not take the name of its tie
# cell, since a Verilog scope cannot hold an instance and a net of one name.
proc tie_net {group level x y} {
  set key "$group $level"
  if {![dict exists $::ties $key] || [lindex [dict get $::ties $key] 1] >= $::spare_tie_fanout} {
    set number [expr {[dict exists $::ties $key] ? [lindex [dict get $::ties $key] 2] + 1 : 0}]
    set tie_name ${::spare_prefix}_${group}_tie_$level$number
    if {$level eq "high"} {
      set tie [spare_cell $tie_name $::spare_tie_high $x $y]
      set output [$tie findITerm L_HI]
    } else {
      set tie [spare_cell $tie_name $::spare_tie_low $x $y]
      set output [$tie findITerm L_LO]
    }
    set net [odb::dbNet_create $::block ${::spare_prefix}_${group}_$level$number]
    $output connect $net
    lappend ::spare_nets $net
    dict set ::ties $key [list $net 0 $number]
  }
  lassign [dict get $::ties $key] net loads number
  dict set ::ties $key [list $net [expr {$loads + 1}] $number]
  return $net
}

set group 0
foreach point $points {
  lassign $point x y
  dict for {key master} $spare_cells {
    set inst [spare_cell ${spare_prefix}_${group}_$key $master $x $y]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [tie_net $group [expr {$pin in $spare_high_pins ? "high" : "low"}] $x $y]
      }
    }
  }
  incr group
}
global_connect

# Legal placement
# Spares inside an engine region join its group for the legalizer. They
# are then fixed in place and marked dont_touch, with their tie nets, so
# that timing repair neither sizes them nor buffers their inputs.
join_regions
detailed_placement
check_placement -verbose
set area 0.0
set farthest 0
dict for {inst point} $spare_points {
  lassign $point x y
  lassign [$inst getLocation] cell_x cell_y
  set farthest [expr {max($farthest, abs($cell_x - $x) + abs($cell_y - $y))}]
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts [format "spare_cells: %d groups at a %.0f um pitch, %d cells, %.0f um2, at most %.1f um from their grid point" \
  [llength $points] $spare_pitch [dict size $spare_points] $area [microns $farthest]]
