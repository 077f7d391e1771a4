# Hold buffers of bpm_top by path class at one corner, against the hold-buffer budget

set flow_dir [file join [file dirname [info script]] .. flow]
set settings_file [expr {[info exists ::env(HOLD_SETTINGS)] ? $::env(HOLD_SETTINGS) : "$flow_dir/settings.tcl"}]
source $settings_file
source $flow_dir/queries.tcl
set corner $::env(HOLD_CORNER)
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$results_dir/8_repair.odb"}]
read_scenes $database {func shift} $corner

# Parasitics
# A routed database is timed with the extracted parasitics of its layout
# (HOLD_SPEF), any other with placement estimates.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics "extracted parasitics of $::env(HOLD_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "hold_report: $database at $corner, with $settings_file and $parasitics"

# Standard-cell area
set block [ord::get_db_block]
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
set buffers [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  if {[regexp $hold_buffer_pattern [$inst getName]]} {
    lappend buffers $inst
  }
}

# Path class
# A buffer takes the class of the worst hold path through it in either
# mode: a path of the shift mode or into a scan data pin is scan shift, a
# path into an SRAM is SRAM pin, a path between two clock trees is a
# crossing, and the rest (input ports included) is within domain.
proc register_domain {pin} {
  set name [get_full_name $pin]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} {
    return port
  }
  foreach clock_pin {CLK GATE_N A_CLK B_CLK} {
    set iterm [$inst findITerm $clock_pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_domain $iterm]
    }
  }
  return port
}

set classes {within crossing sram scan}
set class_names {within "within domain" crossing crossing sram "SRAM pin" scan "scan shift"}
set counts [dict create]
set areas [dict create]
set worst_paths [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
  dict set worst_paths $class [list Inf "" ""]
}
set worst_slack Inf
set unmatched 0
set total 0.0
foreach inst $buffers {
  set output [get_pins [$inst getName]/[expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set worst ""
  foreach mode {func shift} {
    set ends [find_timing_paths -through $output -path_delay min -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $mode $end]
    }
  }
  set total [expr {$total + [cell_area $inst]}]
  if {$worst eq ""} {
    incr unmatched
    continue
  }
  lassign $worst slack mode end
  set worst_slack [expr {min($worst_slack, $slack)}]
  set endpoint [get_property $end endpoint]
  set endpoint_inst [[ord::get_db_block] findInst [string range [get_full_name $endpoint] 0 [expr {[string last / [get_full_name $endpoint]] - 1}]]]
  if {$mode eq "shift" || [get_name $endpoint] eq "SCD"} {
    set class scan
  } elseif {$endpoint_inst ne "NULL" && [lsearch -exact $sram_masters [[$endpoint_inst getMaster] getName]] >= 0} {
    set class sram
  } else {
    set from [register_domain [get_property $end startpoint]]
    set to [register_domain $endpoint]
    set class [expr {$from ne "port" && $to ne "port" && $from ne $to ? "crossing" : "within"}]
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [cell_area $inst]}]
  if {$slack < [lindex [dict get $worst_paths $class] 0]} {
    dict set worst_paths $class [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $endpoint] $mode]
  }
}

# Report
puts [format "%-15s %7s %11s %9s" class buffers "area (um2)" "of cells"]
foreach class $classes {
  set area [dict get $areas $class]
  puts [format "%-15s %7d %11.1f %8.3f%%" [dict get $class_names $class] [dict get $counts $class] $area [expr {100.0 * $area / $cell_area}]]
}
puts [format "%-15s %7d %11.1f %8.3f%%" total [llength $buffers] $total [expr {100.0 * $total / $cell_area}]]
puts "worst hold path through a buffer of each class:"
foreach class $classes {
  lassign [dict get $worst_paths $class] slack from to mode
  if {$from eq ""} {
    puts [format "  %-15s none" [dict get $class_names $class]]
  } else {
    puts [format "  %-15s %+.3f ns %s, %s to %s" [dict get $class_names $class] $slack $mode $from $to]
  }
}
puts [format "standard-cell area %.1f um2, budget %.3f%% (%.1f um2), worst hold slack through a buffer %s ns" \
  $cell_area [expr {100.0 * $hold_buffer_budget}] [expr {$hold_buffer_budget * $cell_area}] $worst_slack]
if {$unmatched > 0} {
  puts "NOTE $unmatched hold buffers lie on no timed hold path at $corner and are counted in the total only"
}
if {$total >= $hold_buffer_budget * $cell_area} {
  puts "FAIL hold buffers take [format %.3f [expr {100.0 * $total / $cell_area}]]% of the standard-cell area"
  exit 1
}
puts "PASS hold buffers within the budget"
