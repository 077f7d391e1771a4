# Scan chain stitching by clock tree and placement, sourced after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_flop_map]

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]__scan_q]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# First synchronizer stages
# A first stage travels together with the flop that it feeds, so no chain
# ends on it and its output reaches no other scan path.
set flops [list]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
  }
}
set follower [dict create]
set followed [dict create]
foreach inst $flops {
  if {![is_first_stage $inst]} {
    continue
  }
  set next [list]
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $scan_masters $master] >= 0} {
        lappend next $load
      }
    }
  }
  if {[llength $next] != 1} {
    error "scan_stitch: first stage [$inst getName] feeds [llength $next] flops, expected one"
  }
  dict set follower $inst [lindex $next 0]
  dict set followed [lindex $next 0] 1
}

# Units by tree
set units_by_tree [dict create]
foreach inst $flops {
  if {[dict exists $followed $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  dict lappend units_by_tree [clock_tree $inst] [concat [location $inst] [list $members]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chain ends
# Chain i shifts in from adca_data[i] (adcb_data[i-12] from chain 12 on)
# and out through the test mux ahead of out_data[i], whose tie-low input is
# replaced by the last flop.
proc scan_out_mux {port} {
  lassign [source_of [pad_core_net $port]] driver inversions
  if {$driver eq "NULL" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]] || $inversions % 2} {
    error "scan_stitch: no test mux drives $port"
  }
  return [$driver getInst]
}

set ends [list]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port [expr {$chain < 12 ? "adca_data\[$chain\]" : "adcb_data\[[expr {$chain - 12}]\]"}]
  set in_net [pad_core_net $in_port]
  foreach iterm [$in_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "p2c"} {
      set in_place [location [$iterm getInst]]
    }
  }
  set mux [scan_out_mux "out_data\[$chain\]"]
  lappend ends [list $in_port $in_net $in_place $mux [location $mux]]
}

# Chain heads
# The scan input of a chain comes from an ADC data pad, whose budget is set
# against that ADC's clock. Each chain therefore starts on the flop of that
# ADC's own trees nearest to its pad, so the scan-in path is an input path
# of the ADC domain. Into a core_clk flop it would be a crossing, which the
# pad's 4.5 ns input delay leaves no time for.
set heads [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [lindex $ends $chain] in_port in_net in_place
  set adc [string range $in_port 0 3]
  set best ""
  set best_cost Inf
  dict for {tree units} $units_by_tree {
    if {![string match *${adc}_clk* $tree]} {
      continue
    }
    for {set index 0} {$index < [llength $units]} {incr index} {
      lassign [lindex $units $index] x y members
      if {[llength $members] != 1} {
        continue
      }
      set cost [distance $in_place [list $x $y]]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $tree $index $members [list $x $y]]
      }
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no flop of the $adc domain left to head chain $chain"
  }
  lassign $best tree index members place
  dict set units_by_tree $tree [lreplace [dict get $units_by_tree $tree] $index $index]
  if {[llength [dict get $units_by_tree $tree]] == 0} {
    dict unset units_by_tree $tree
  }
  dict set heads $chain [list $tree $members $place]
}

# The output registers are ordered with the largest core_clk tree, among
# whose flops they lie. No functional path reaches them from the ring or ADC
# clocks, so a chain that stepped into them from one of those trees would
# leave a scan path that func mode times between unrelated clocks without a
# bound. Lockup latches still go wherever the clock tree changes.
set largest ""
dict for {tree units} $units_by_tree {
  if {$largest eq "" || [llength $units] > [llength [dict get $units_by_tree $largest]]} {
    set largest $tree
  }
}
foreach tree [dict keys $units_by_tree] {
  if {[string match $scan_out_clk_tree $tree] && $tree ne $largest} {
    dict set units_by_tree $largest [concat [dict get $units_by_tree $largest] [dict get $units_by_tree $tree]]
    dict unset units_by_tree $tree
  }
}

# Order
# Trees follow each other from west to east by their centre. Inside a tree
# the flops are visited in 30 um stripes that alternate in direction.
set stripe [expr {30 * $dbu}]
set tree_order [list]
dict for {tree units} $units_by_tree {
  set x_sum 0.0
  foreach unit $units {
    set x_sum [expr {$x_sum + [lindex $unit 0]}]
  }
  lappend tree_order [list $tree [expr {$x_sum / [llength $units]}]]
}
set sequence [list]
foreach entry [lsort -real -index 1 $tree_order] {
  set tree [lindex $entry 0]
  set keyed [list]
  foreach unit [dict get $units_by_tree $tree] {
    lassign $unit x y members
    set band [expr {$y / $stripe}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
  }
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [list $tree [lindex $unit 2]]
  }
}

# Balanced cut
set total [expr {[llength $flops] - [dict size $heads]}]
set segments [list]
set segment [list]
set count 0
set chain 0
foreach unit $sequence {
  lappend segment $unit
  incr count [llength [lindex $unit 1]]
  if {$chain < $scan_chain_count - 1 && $count >= ($total * ($chain + 1)) / $scan_chain_count} {
    lappend segments $segment
    set segment [list]
    incr chain
  }
}
lappend segments $segment

# Segments go to the chain ends that keep the scan-in and scan-out wires
# short, the cheapest pairing first. A segment may be run backwards, unit by
# unit, so a first stage still comes right before the flop that it feeds.
set costs [list]
for {set index 0} {$index < [llength $segments]} {incr index} {
  set segment [lindex $segments $index]
  set first [location [lindex [lindex [lindex $segment 0] 1] 0]]
  set last [location [lindex [lindex [lindex $segment end] 1] end]]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [lindex $ends $chain] in_port in_net in_place mux mux_place
    set in_place [lindex [dict get $heads $chain] 2]
    lappend costs [list [expr {[distance $in_place $first] + [distance $last $mux_place]}] $index $chain 0]
    lappend costs [list [expr {[distance $in_place $last] + [distance $first $mux_place]}] $index $chain 1]
  }
}
set chain_of_segment [dict create]
set taken [dict create]
foreach entry [lsort -integer -index 0 $costs] {
  lassign $entry cost index chain backwards
  if {![dict exists $chain_of_segment $index] && ![dict exists $taken $chain]} {
    dict set chain_of_segment $index $chain
    dict set taken $chain 1
    if {$backwards} {
      lset segments $index [lreverse [lindex $segments $index]]
    }
  }
}

# Stitching
set lockup_master [$db findMaster $scan_lockup_master]
set tie_master [$db findMaster $scan_tie_high_master]

# A lockup latch after a flop, open while that flop's clock is low, with its
# reset tied high. It returns the latch's output net.
proc add_lockup {name data_net flop} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  set latched [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $latched
  lassign [location $flop] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $latched
}

set report [open $reports_dir/scan_chains.txt w]
set lengths [list]
set lockup_total 0
dict for {index chain} $chain_of_segment {
  lassign [lindex $ends $chain] in_port in_net in_place mux mux_place
  set previous_net $in_net
  set previous_flop ""
  set lockups 0
  set cells [list]
  foreach unit [concat [list [lrange [dict get $heads $chain] 0 1]] [lindex $segments $index]] {
    foreach inst [lindex $unit 1] {
      if {$previous_flop ne "" && [clock_tree $previous_flop] ne [clock_tree $inst]} {
        set name scan_lockup_${chain}_$lockups
        set previous_net [add_lockup $name $previous_net $previous_flop]
        lappend cells $name
        incr lockups
      }
      [$inst findITerm SCD] connect $previous_net
      set previous_net [output_net $inst]
      set previous_flop $inst
      lappend cells [$inst getName]
    }
  }
  # A chain that ends on a flop of an inverted clock would hand its last bit
  # to the scan-out pad on the falling edge, half a shift cycle ahead of the
  # rising edge that the output budget counts from. A lockup latch after
  # that flop holds the bit until the rising edge.
  lassign [source_of [[$previous_flop findITerm CLK] getNet]] root inversions
  if {$inversions % 2} {
    set name scan_lockup_${chain}_$lockups
    set previous_net [add_lockup $name $previous_net $previous_flop]
    lappend cells $name
    incr lockups
  }
  set scan_term [$mux findITerm A1]
  set tie_net [$scan_term getNet]
  $scan_term disconnect
  $scan_term connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie_net
  }
  set length [expr {[llength $cells] - $lockups}]
  lappend lengths $length
  incr lockup_total $lockups
  puts $report "chain $chain in $in_port out out_data\[$chain\] flops $length lockups $lockups"
  foreach cell $cells {
    puts $report "  $cell"
  }
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan_stitch: %d chains, %d flops, lengths %d to %d (%.1f%%), %d lockup latches, %d trees" \
  [llength $lengths] [llength $flops] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] \
  $lockup_total [dict size $units_by_tree]]
if {$longest - $shortest > $scan_balance * $longest} {
  error "scan_stitch: chains differ by more than [expr {100 * $scan_balance}]%"
}

# Supplies of the lockup latches and their tie cells
global_connect
