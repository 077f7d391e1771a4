# Energy per clock sink of the leaf clock nets, typical corner

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl
set database $::env(LEAF_DB)
set spef $::env(LEAF_SPEF)
set output $::env(LEAF_OUTPUT)

read_scenes $database func typ
read_spef $spef
set scene func_typ
set block [ord::get_db_block]

# Leaf buffers
# A leaf drives clock pins of registers and no further buffer of the tree.
set leaves [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set others 0
  set first ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {[string match sg13g2_*df* [$load getName]] && [$iterm getMTerm] eq [$load findMTerm CLK]} {
      incr registers
      if {$first eq ""} {
        set first $iterm
      }
    } else {
      incr others
    }
  }
  if {$registers == 0} {
    continue
  }
  lappend leaves [list [$inst getName] $master [clock_domain $first] $registers $others]
}
puts "leaf_clock: [llength $leaves] leaf buffers"

# Power of each leaf buffer
# Internal power is the buffer's own, switching power that of its output net with the pin
# capacitance of its sinks.
sta::redirect_string_begin
report_power -scene $scene -digits 9 -instances [get_cells [lmap leaf $leaves {lindex $leaf 0}]]
set report [sta::redirect_string_end]
set power [dict create]
foreach line [split $report \n] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
    lassign $line internal switching leakage total name
    dict set power $name [list $internal $switching]
  }
}

set file [open $output w]
puts $file "buffer\tmaster\tdomain\tregisters\tother_sinks\tinternal_w\tswitching_w"
foreach leaf $leaves {
  lassign $leaf name master domain registers others
  if {![dict exists $power $name]} {
    error "leaf_clock: no power reported for $name"
  }
  puts $file [join [list $name $master $domain $registers $others {*}[dict get $power $name]] \t]
}
close $file
puts "leaf_clock: wrote $output"
