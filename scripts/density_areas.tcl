# Measured areas of the bpm_top core, taken from the engine regions of the floorplan database

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl
set database [expr {[info exists ::env(DENSITY_FLOORPLAN_DB)] ? $::env(DENSITY_FLOORPLAN_DB) : "$results_dir/1_floorplan.odb"}]
set areas_file [expr {[info exists ::env(DENSITY_AREAS)] ? $::env(DENSITY_AREAS) : "$reports_dir/density_areas.tcl"}]
if {![file exists $database]} {
  error "density_areas: no database $database"
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Engine regions
# Placement removes the regions once the engines are legalized, so they are read from a
# database before that step, and the engine quadrant is found from where the region lies.
set areas [dict create]
set quadrants [dict create]
foreach engine {0 1 2 3} {
  set region [$block findRegion engine$engine]
  if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
    error "density_areas: $database has no region engine$engine"
  }
  set boxes [list]
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  dict set areas engine$engine $boxes
  set quadrant [expr {($y1 + $y2) / 2 >= $middle_y ? "north" : "south"}][expr {($x1 + $x2) / 2 < $middle_x ? "west" : "east"}]
  if {[dict exists $quadrants $quadrant]} {
    error "density_areas: engine$engine and [dict get $quadrants $quadrant] both lie in the $quadrant quadrant"
  }
  dict set quadrants $quadrant engine$engine
}

# Centre column
# The column is the core between the west and east engine regions of each half, up to the
# middle of the core.
foreach half {north south} {
  set west [dict get $areas [dict get $quadrants ${half}west]]
  set east [dict get $areas [dict get $quadrants ${half}east]]
  set x1 [tcl::mathfunc::max {*}[lmap box $west {lindex $box 2}]]
  set x2 [tcl::mathfunc::min {*}[lmap box $east {lindex $box 0}]]
  if {$x2 <= $x1} {
    error "density_areas: the engine regions of the $half half leave no centre column"
  }
  if {$half eq "north"} {
    dict set areas column_north [list [list $x1 $middle_y $x2 [$core yMax]]]
  } else {
    dict set areas column_south [list [list $x1 [$core yMin] $x2 $middle_y]]
    set column_south [list $x1 $x2]
  }
}

# Strip east of FIFO B
# From the halo of FIFO B to the engine region east of it, as high as the macro and its halo.
# The strip in front of the FIFO pins lies inside it.
set fifo [dict get [srams] fifo_b]
set box [$fifo getBBox]
set halo [$fifo getHalo]
set halo_margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
lassign $halo_margins left bottom right top
set x1 [expr {[$box xMax] + $right}]
set x2 [lindex $column_south 1]
set y1 [expr {max([$core yMin], [$box yMin] - $bottom)}]
set y2 [expr {[$box yMax] + $top}]
if {$x1 < [lindex $column_south 0] || $x1 >= $x2 || $y2 > $middle_y} {
  error "density_areas: FIFO B does not stand in the south half of the centre column"
}
dict set areas fifo_b_east [list [list $x1 $y1 $x2 $y2]]

# Areas file
set file [open $areas_file w]
puts $file "# Measured areas of $design_top in database units, read from $database"
puts $file [list set density_core $core_box]
puts $file [list set density_areas $areas]
close $file
dict for {name boxes} $areas {
  set room 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set room [expr {$room + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
  }
  puts [format "density_areas: %-13s %d boxes, %.3f mm2" $name [llength $boxes] [expr {$room / 1e6}]]
}
puts "density_areas: wrote $areas_file"
