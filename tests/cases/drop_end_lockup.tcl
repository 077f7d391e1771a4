# Placed database in which every chain that ends on a flop of an inverted clock has lost the
# lockup latch after it, which the floorplan check must refuse. A layout whose chains all end on
# a plain clock loses the first lockup latch inside a chain instead, a tree change that the
# check must refuse as well.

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

# Inside a chain
# The scan input of the flop after a lockup latch is moved onto the latch's data net.
if {$bypassed == 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $scan_lockup_master} {
      continue
    }
    set data [[$inst findITerm D] getNet]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $data
        incr bypassed
        break
      }
    }
    if {$bypassed > 0} {
      puts "drop_end_lockup: no chain ends on a lockup latch, bypassed [$inst getName] inside its chain"
      break
    }
  }
}
if {$bypassed == 0} {
  error "drop_end_lockup: no lockup latch to bypass"
}
puts "drop_end_lockup: bypassed $bypassed lockup latches"
write_db $::env(RESULTS_DIR)/bad_end_lockup.odb
