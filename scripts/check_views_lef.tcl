# Pins and outline of the chip's abstract against its netlist with supply pins and its DEF

source [file join [file dirname [info script]] .. flow settings.tcl]
suppress_message ORD 2011
foreach file $lef_files {
  read_lef $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design_top
set ports [lsort [lmap port [[ord::get_db_block] getBTerms] {$port getName}]]

# Die of the DEF, from its header
set handle [open $::env(VIEWS_DEF)]
set die {}
while {[gets $handle line] >= 0 && ![string match COMPONENTS* $line]} {
  regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2
}
close $handle
if {![info exists x2] || ![info exists def_units]} {
  puts "FAIL no die area in $::env(VIEWS_DEF)"
  exit 1
}

# Bond pad, whose top metal every port must have as its pin
set pad_master [[ord::get_db] findMaster bondpad_70x70]
set pad_level 0
foreach box [[lindex [[lindex [$pad_master getMTerms] 0] getMPins] 0] getGeometry] {
  if {[[$box getTechLayer] getRoutingLevel] > $pad_level} {
    set pad_level [[$box getTechLayer] getRoutingLevel]
    set pad_layer [[$box getTechLayer] getName]
    set pad_size [list [$box getDX] [$box getDY]]
  }
}

read_lef $::env(VIEWS_LEF)
set abstract [[ord::get_db] findMaster $design_top]
if {$abstract eq "NULL"} {
  puts "FAIL $::env(VIEWS_LEF) has no macro $design_top"
  exit 1
}
set failures 0
proc check {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

set database_units [[ord::get_db_tech] getDbUnitsPerMicron]
set die_size [list [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
set size [list [expr {double([$abstract getWidth]) / $database_units}] [expr {double([$abstract getHeight]) / $database_units}]]
check [expr {$size eq $die_size}] "outline $size um, die $die_size um"

set pins [lsort [lmap pin [$abstract getMTerms] {$pin getName}]]
set missing [lmap port $ports {expr {[lsearch -exact $pins $port] < 0 ? $port : [continue]}}]
set extra [lmap pin $pins {expr {[lsearch -exact $ports $pin] < 0 ? $pin : [continue]}}]
check [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[llength $pins] pins for [llength $ports] ports, missing {$missing}, not a port {$extra}"

set odd [list]
foreach pin [$abstract getMTerms] {
  foreach shape [$pin getMPins] {
    foreach box [$shape getGeometry] {
      if {[[$box getTechLayer] getName] ne $pad_layer || [list [$box getDX] [$box getDY]] ne $pad_size} {
        lappend odd [$pin getName]
      }
    }
  }
}
check [expr {[llength $odd] == 0}] "every pin shape is a bond pad on $pad_layer, odd pins {[lsort -unique $odd]}"
puts "views abstract: [llength $pins] pins checked"
if {$failures > 0} {
  exit 1
}
