# Link a netlist view against the kit's cells, pads and SRAMs: the netlist without supply pins
# against their Liberty, the one with supply pins against their LEF

source [file join [file dirname [info script]] .. flow settings.tcl]
set netlist $::env(VIEWS_NETLIST)
if {$::env(VIEWS_LINK) eq "lef"} {
  # The filler and antenna cells have supply pins in the LEF only. No Liberty is read here, so
  # the note that a master lacks a Liberty cell is off.
  suppress_message ORD 2011
  foreach file $lef_files {
    read_lef $file
  }
} else {
  foreach file $slow_liberty_files {
    read_liberty $file
  }
}
read_verilog $netlist
link_design $design_top
puts "views netlist: $netlist linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports"
