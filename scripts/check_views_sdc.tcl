# Read a written constraints view on the routed netlist

source [file join [file dirname [info script]] .. flow settings.tcl]
foreach file $slow_liberty_files {
  read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design_top
read_sdc $::env(VIEWS_SDC)
puts "views constraints: $::env(VIEWS_SDC) read, [llength [all_clocks]] clocks"
