# SPEF of the filled database

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] views_common.tcl]
read_db $results_dir/11_fill.odb

# Via resistance
# The database carries the cut resistances of the platform's setRC.tcl (2 ohm on Via1 to Via4,
# 0.4 and 0.22 on the top vias), which serve estimates. The technology LEF gives a cut 20 ohm on
# Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2 and 22 on Cont, and sign-off timing takes those, so
# every cut layer is set from the LEF here. The extractor reads its via resistance from the cut
# layers, not from the rules file.
set lef_file [lindex $lef_files 0]
set handle [open $lef_file]
set layer ""
set cut_resistance [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set cut_resistance $layer $value
  }
}
close $handle
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  if {![dict exists $cut_resistance [$layer getName]]} {
    error "$lef_file gives no resistance for the cut layer [$layer getName]"
  }
  puts [format "views: %s %.2f ohm a cut, was %.2f" [$layer getName] [dict get $cut_resistance [$layer getName]] [$layer getResistance]]
  $layer setResistance [dict get $cut_resistance [$layer getName]]
}

# The netlists leave out the pad corners, pad fillers and bond pads, so they are taken out of
# this session too, or every port net of the SPEF would name a bond pad pin. The bond pad metal
# belongs to the pad cell, so the wiring of the port nets stays as it is.
remove_physical_cells

# The kit ships one set of rules, the nominal corner, so the one SPEF serves every corner.
extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
write_spef $views_dir/$design_top.spef
