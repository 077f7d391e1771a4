# Functional ECO on the routed database of release 1.0

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_scenes $::env(ECO_START_DB) {func shift} slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_CONES)
puts "eco: [llength $eco_endpoints] register pins change, [llength $eco_gates] gates and\
  [llength $eco_registers] registers to create, [llength $eco_existing] nets of the start database to reuse"

# New registers
# Each becomes the scan twin of the flop that synthesis gave it and is placed
# like a gate. Its clock, scan and test pins are joined once it has a legal place.
set register_names [list]
set register_peers [dict create]
foreach register $eco_registers {
  lassign $register name master pins clock_pin peers
  set name [string map {[ \\[ ] \\]} $name]
  lappend eco_gates [list $name [dict get $scan_flop_map $master] $pins]
  lappend register_names $name
  dict set register_peers $name [list $clock_pin $peers]
}

# Nets of the start database
# Each cone input must still be on the net that synthesis gave it, with the same driver.
# Repair may have buffered the net since, so a load connects to the nearest copy behind
# plain buffers, never behind a hold buffer.
set reused [dict create]
foreach entry $eco_existing {
  lassign $entry name driver pin
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of release 1.0 is not in the database"
  }
  if {$driver ne ""} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [$output getInst] ne [$block findInst $driver] || [[$output getMTerm] getName] ne $pin} {
      error "eco: net $name is no longer driven by $driver/$pin"
    }
  }
  dict set reused $name $net
}

proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp $::hold_buffer_pattern [$inst getName]]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

proc nearest_copy {net x y} {
  set best $net
  set best_distance 1e18
  foreach copy [buffered_copies $net] {
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [location [$driver getInst]] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# Places of the new gates
# Each gate starts at the mean place of the cells on its nets and is moved a few times to
# the mean of its neighbours, new gates included, before legal placement.
set gate_pins [dict create]
set new_nets [dict create]
foreach gate $eco_gates {
  lassign $gate name master pins
  dict for {pin net} $pins {
    if {$net ne "" && ![dict exists $reused $net]} {
      dict lappend new_nets $net [list $name $pin]
    }
  }
  dict set gate_pins $name $pins
}
set endpoint_places [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin net
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: register $inst_name is not in the database"
  }
  dict lappend endpoint_places $net [location $inst]
}

# A new register is not drawn towards the root of its reset net.
set anchors [dict create]
foreach gate $eco_gates {
  lassign $gate name master pins
  set points [list]
  dict for {pin net} $pins {
    if {[lsearch -exact $register_names $name] >= 0 && $pin eq "RESET_B"} {
      continue
    }
    if {[dict exists $reused $net]} {
      set driver [[dict get $reused $net] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [location [$driver getInst]]
      }
    }
    if {[dict exists $endpoint_places $net]} {
      lappend points {*}[dict get $endpoint_places $net]
    }
  }
  dict set anchors $name $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

set centre [location [$block findInst [lindex $eco_endpoints 0 0]]]
set places [dict create]
dict for {name points} $anchors {
  dict set places $name [mean_point [expr {[llength $points] ? $points : [list $centre]}]]
}
for {set round 0} {$round < 8} {incr round} {
  set moved [dict create]
  dict for {name pins} $gate_pins {
    set points [dict get $anchors $name]
    dict for {pin net} $pins {
      if {[dict exists $new_nets $net]} {
        foreach user [dict get $new_nets $net] {
          if {[lindex $user 0] ne $name} {
            lappend points [dict get $places [lindex $user 0]]
          }
        }
      }
    }
    dict set moved $name [mean_point [expr {[llength $points] ? $points : [list $centre]}]]
  }
  set places $moved
}

# Cells of release 1.0 stay where they are
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# New gates and nets
set touched [dict create]
dict for {net users} $new_nets {
  dict set touched $net [odb::dbNet_create $block $net]
}
set created [list]
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend created $inst
  lassign [dict get $places $name] x y
  dict for {pin net_name} $pins {
    if {$net_name eq ""} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[dict exists $reused $net_name]} {
      set net [nearest_copy [dict get $reused $net_name] $x $y]
    } else {
      set net [dict get $touched $net_name]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Register pins onto the new cones
set released [list]
foreach endpoint $eco_endpoints {
  lassign $endpoint inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  lassign [location $inst] x y
  if {[dict exists $reused $net_name]} {
    set net [nearest_copy [dict get $reused $net_name] $x $y]
  } else {
    set net [dict get $touched $net_name]
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$old_net ne "NULL"} {
    lappend released $old_net
    dict set touched [$old_net getName] $old_net
  }
}

# Gates that drive nothing any more
# A net is dead once no input pin but antenna diodes and no port reads it. Its driver goes
# if it is a plain logic cell of release 1.0, and so do the diodes on it.
proc is_sink {iterm} {
  return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell}]
}
set removed_names [list]
set queue [lmap net $released {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set live 0
  foreach iterm [$net getITerms] {
    if {[is_sink $iterm]} {
      set live 1
      break
    }
  }
  if {$live} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$inst isDoNotTouch] || [$master getType] ne "CORE"
      || [llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] != 1} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
      lappend queue [$input_net getName]
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      lappend removed_names [$load getName]
      odb::dbInst_destroy $load
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $created] gates created, [llength $removed_names] cells removed"

# Legal places for the new gates alone
foreach inst [$block getInsts] {
  if {[lsearch -exact $created $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement

# Clock pins of the new registers
# A new register joins the nearest leaf net of its peers that still has room
# under the fanout limit, so that no tree is rebuilt.
foreach name $register_names {
  set inst [$block findInst $name]
  lassign [location $inst] x y
  lassign [dict get $register_peers $name] clock_pin peers
  set leaf NULL
  set best_distance Inf
  foreach peer $peers {
    set peer_inst [$block findInst $peer]
    if {$peer_inst eq "NULL"} {
      continue
    }
    set net [[$peer_inst findITerm $clock_pin] getNet]
    set sinks [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$sinks >= $clock_fanout_limit} {
      continue
    }
    lassign [location $peer_inst] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best_distance} {
      set leaf $net
      set best_distance $distance
    }
  }
  if {$leaf eq "NULL"} {
    error "eco: no leaf net of the peers of $name has room for another sink"
  }
  [$inst findITerm $clock_pin] connect $leaf
  dict set touched [$leaf getName] $leaf
  puts "eco: $name clocked from [$leaf getName], [format %.1f [microns $best_distance]] um from its nearest peer on it"
}

# Scan chains
# A new register goes between the two neighbours on its own clock tree whose
# chain it lengthens least, so that no lockup latch is needed. A first
# synchronizer stage keeps the flop that it feeds behind it.
set chains [list]
set chain_cells [dict create]
set chain_file [open $::env(ECO_START_CHAINS)]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) in (\S+) out (\S+) flops (\d+) lockups (\d+)$} $line -> index in out flops lockups]} {
    lappend chains [list $index $in $out $flops $lockups]
    dict set chain_cells [llength $chains] [list]
  } elseif {[string trim $line] ne ""} {
    dict lappend chain_cells [llength $chains] [string trim $line]
  }
}
close $chain_file
set position 0
set chains_read [list]
foreach chain $chains {
  lappend chains_read [concat $chain [list [dict get $chain_cells [incr position]]]]
}
set chains $chains_read
if {[llength $chains] != $scan_chain_count} {
  error "eco: $::env(ECO_START_CHAINS) holds [llength $chains] chains, not $scan_chain_count"
}

proc spacing {a b} {
  lassign [location $a] x1 y1
  lassign [location $b] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach name $register_names {
  set inst [$block findInst $name]
  set tree [clock_tree $inst]
  set best ""
  set best_cost Inf
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set cells [lindex $chains $chain 5]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
      set before [$block findInst [lindex $cells $index]]
      set after [$block findInst [lindex $cells $index+1]]
      if {$before eq "NULL" || $after eq "NULL"} {
        error "eco: chain cell [lindex $cells $index] or the next is not in the database"
      }
      if {[[$before getMaster] getName] eq $scan_lockup_master || [[$after getMaster] getName] eq $scan_lockup_master
          || [is_first_stage $before] || [clock_tree $before] ne $tree || [clock_tree $after] ne $tree} {
        continue
      }
      set cost [expr {[spacing $before $inst] + [spacing $inst $after] - [spacing $before $after]}]
      if {$cost < $best_cost} {
        set best [list $chain $index $before $after]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no two neighbours on the tree $tree in any chain for $name"
  }
  lassign $best chain index before after
  set scan_in [$after findITerm SCD]
  set in_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $in_net
  set out_net [[$inst findITerm Q] getNet]
  $scan_in connect $out_net
  set enable [[$after findITerm SCE] getNet]
  [$inst findITerm SCE] connect $enable
  foreach net [list $in_net $out_net $enable] {
    dict set touched [$net getName] $net
  }
  set cells [lindex $chains $chain 5]
  lset chains $chain 5 [linsert $cells $index+1 [$inst getName]]
  lset chains $chain 3 [expr {[lindex $chains $chain 3] + 1}]
  puts "eco: $name in chain [lindex $chains $chain 0] between [$before getName] and [$after getName],\
    [format %.1f [microns $best_cost]] um longer"
}

set chain_report [open $reports_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index in out flops lockups cells
  puts $chain_report "chain $index in $in out $out flops $flops lockups $lockups"
  foreach cell $cells {
    puts $chain_report "  $cell"
  }
}
close $chain_report

# Routes of the changed nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental -congestion_report_file $reports_dir/eco_groute_congestion.rpt

set report [open $reports_dir/eco_changes.txt w]
puts $report "created [llength $created]"
foreach inst $created {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "registers [llength $register_names]"
foreach name $register_names {
  puts $report "  $name"
}
puts $report "removed [llength $removed_names]"
foreach name $removed_names {
  puts $report "  $name"
}
puts $report "rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
write_db $results_dir/eco_patched.odb
