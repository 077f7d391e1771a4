# Spare cells of bpm_top by group, type and place, with their share of the cell area

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl
set database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$results_dir/10_route.odb"}]
read_db $database
set block [ord::get_db_block]

# Cells
# Fill cells carry no logic and are left out of the standard-cell area.
set spares [list]
set cell_area 0.0
set count [dict create]
set type_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [lsearch -exact $filler_cells [$master getName]] >= 0} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![is_spare $inst]} {
    continue
  }
  if {![regexp "^${spare_prefix}_(\\d+)_(\\w+)\$" [$inst getName] -> group key]} {
    error "spare_report: [$inst getName] is not named ${spare_prefix}_<group>_<cell>"
  }
  lassign [$inst getLocation] x y
  lappend spares [list $group $key [$master getName] [microns $x] [microns $y] [$inst getOrient] [$inst getName]]
  dict incr count [$master getName]
  if {![dict exists $type_area [$master getName]]} {
    dict set type_area [$master getName] 0.0
  }
  dict set type_area [$master getName] [expr {[dict get $type_area [$master getName]] + $area}]
}
if {[llength $spares] == 0} {
  error "spare_report: no cell named ${spare_prefix}_* in $database"
}

# Report
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$reports_dir/spares.txt"}]
set report [open $report_file w]
set groups [lsort -unique -integer [lmap spare $spares {lindex $spare 0}]]
set spare_area [tcl::mathop::+ {*}[dict values $type_area]]
puts $report "Spare cells of $design_top in $database"
puts $report "Place is the lower-left corner of the cell in um from the die origin."
puts $report ""
puts $report [format "%-24s %-18s %10s %10s  %s" instance type x y orientation]
foreach spare [lsort -integer -index 0 [lsort -index 1 $spares]] {
  lassign $spare group key master x y orientation name
  puts $report [format "%-24s %-18s %10.2f %10.2f  %s" $name $master $x $y $orientation]
}
puts $report ""
puts $report [format "%-18s %6s %12s" type count "area (um2)"]
foreach master [lsort [dict keys $count]] {
  puts $report [format "%-18s %6d %12.1f" $master [dict get $count $master] [dict get $type_area $master]]
}
puts $report [format "%-18s %6d %12.1f" total [llength $spares] $spare_area]
puts $report ""
puts $report [format "%d groups, %d cells, %.1f um2, %.2f%% of the standard-cell area of %.1f um2 (fill aside)" \
  [llength $groups] [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
close $report
puts [format "spare_report: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2, in %s" \
  [llength $groups] [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $report_file]
