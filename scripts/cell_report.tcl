# Cells and area of bpm_top by kind

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow queries.tcl]
set database [expr {[info exists ::env(CELL_DB)] ? $::env(CELL_DB) : "$results_dir/10_route.odb"}]
read_libraries
read_db $database
set block [ord::get_db_block]

# Kinds
# The first pattern that matches an instance's name, or else its master's, gives its kind.
set kinds {
  spare      name   {^spare_}
  hold       name   {^hold\d+$}
  clock      name   {^(clkbuf_|clkload|sram_clock_tap_|clone_)}
  repair     name   {^(rebuffer|fanout|load_slew|max_cap|split|wire|input|output)\d+}
  lockup     master {^sg13g2_dllrq}
  gate       master {^sg13g2_slgcp}
  register   master {^sg13g2_(sdf|df)}
  antenna    master {^sg13g2_antenna}
  tie        master {^sg13g2_tie}
  fill       master {^sg13g2_(fill|decap)}
  logic      master {.}
}
set kind_names {
  register "registers" lockup "scan lockup latches" gate "clock gates" clock "clock tree buffers"
  logic "logic" repair "repair buffers" hold "hold buffers" tie "tie cells" antenna "antenna diodes"
  spare "spare cells" fill "fill and decap"
}

foreach {kind field pattern} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set macro_area 0.0
set macros 0
set pad_area 0.0
set pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore]} {
    incr pads
    set pad_area [expr {$pad_area + $area}]
    continue
  }
  foreach {kind field pattern} $kinds {
    set text [expr {$field eq "name" ? [$inst getName] : [$master getName]}]
    if {[regexp $pattern $text]} {
      dict incr counts $kind
      dict set areas $kind [expr {[dict get $areas $kind] + $area}]
      break
    }
  }
}

# Report
# The standard-cell area leaves out fill, decap and the spares, which are counted apart.
set cell_count 0
set cell_area 0.0
foreach {kind field pattern} $kinds {
  if {$kind ni {fill spare}} {
    incr cell_count [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
puts "cell_report: $database"
puts [format "%-22s %9s %13s %7s" kind cells "area (um2)" share]
foreach kind {register lockup gate clock logic repair hold tie antenna} {
  puts [format "%-22s %9d %13.1f %6.2f%%" [dict get $kind_names $kind] [dict get $counts $kind] \
    [dict get $areas $kind] [expr {100.0 * [dict get $areas $kind] / $cell_area}]]
}
puts [format "%-22s %9d %13.1f %6.2f%%" "standard cells" $cell_count $cell_area 100.0]
foreach kind {spare fill} {
  puts [format "%-22s %9d %13.1f %6.2f%%" [dict get $kind_names $kind] [dict get $counts $kind] \
    [dict get $areas $kind] [expr {100.0 * [dict get $areas $kind] / $cell_area}]]
}
puts [format "%-22s %9d %13.1f" "SRAMs" $macros $macro_area]
puts [format "%-22s %9d %13.1f" "pad ring cells" $pads $pad_area]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "core %.1f x %.1f um, die %.1f x %.1f um (%.0f um2), utilization %.2f%%" \
  [microns [$core dx]] [microns [$core dy]] [microns [$die dx]] [microns [$die dy]] \
  [expr {[microns [$die dx]] * [microns [$die dy]]}] \
  [expr {100.0 * ($cell_area + [dict get $areas spare] + $macro_area) / $core_area}]]
