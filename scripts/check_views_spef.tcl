# Annotate the SPEF view onto the routed netlist

source [file join [file dirname [info script]] .. flow settings.tcl]
foreach file $slow_liberty_files {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design_top
read_spef $::env(VIEWS_SPEF)

# A driver without parasitics passes only when its net has no load, because the extractor
# skips a net without wires and such a net has none (unused SRAM outputs, clock buffers whose
# loads moved, the open outputs of the spare cells, whose net the timer names NULL). Any driver
# with a load and no parasitics, or with part of them, fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set unannotated -1
set partial -1
set loaded 0
set unloaded 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      puts "FAIL unannotated driver $name is not in the netlist"
      incr loaded
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {$loads > 0} {
      puts "FAIL $name drives $loads loads without parasitics"
      incr loaded
    } else {
      incr unloaded
    }
  }
}
if {$unannotated < 0 || $partial < 0} {
  puts "FAIL the annotation report was not understood"
  exit 1
}
puts "views parasitics: $unannotated drivers without parasitics, $unloaded of them without loads, $partial in part"
if {$loaded > 0 || $partial > 0 || $unloaded != $unannotated} {
  puts "FAIL $loaded loaded drivers without parasitics, $partial with part of them"
  exit 1
}
puts "PASS every driver with a load is annotated"
