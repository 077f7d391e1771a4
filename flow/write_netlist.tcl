# Verilog netlist of a placed or routed database, for gate-level simulation

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_libraries
set database [expr {[info exists ::env(NETLIST_DB)] ? $::env(NETLIST_DB) : "$results_dir/6_placed.odb"}]
read_db $database

# Bond pads, pad fillers and corners have no function, and the bond pads no
# simulation model either.
set physical [list]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER} && [lsearch -exact $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical [file rootname $database].v
