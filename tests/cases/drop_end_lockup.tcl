# Placed database in which every chain that ends on a flop of an inverted clock has lost the
# lockup latch after it, which the floorplan check must refuse

set flow_dir [file join [file dirname [info script]] .. .. flow]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl
read_db $::env(RESULTS_DIR)/6_placed.odb
set bypassed 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [source_of [pad_core_net "out_data\[$chain\]"]] driver inversions
  set scan_term [[$driver getInst] findITerm A1]
  lassign [source_of [$scan_term getNet]] latch_term inversions
  set latch [$latch_term getInst]
  if {[[$latch getMaster] getName] eq $scan_lockup_master} {
    set data [[$latch findITerm D] getNet]
    $scan_term disconnect
    $scan_term connect $data
    incr bypassed
  }
}
if {$bypassed == 0} {
  error "drop_end_lockup: no chain ends on a lockup latch"
}
puts "drop_end_lockup: bypassed $bypassed lockup latches at chain ends"
write_db $::env(RESULTS_DIR)/bad_end_lockup.odb
