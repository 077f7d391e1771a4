# Clock trees of bpm_top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_stage $results_dir/6_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Tree roots
# Placement pulled the ADC and ring clock muxes toward the core_clk net on
# their test inputs. Each of them, and each ADC clock inverter, is moved to
# the middle of the registers that it drives, so that its tree starts
# there. The output mux already stands by the east pads.
proc sink_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [location [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr count
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set root_cells [list]
dict for {clock root} $clock_roots {
  if {$root ne $clock && $clock ne "out_clk_int"} {
    lappend root_cells [$block findInst $root]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset[./]u_adc[ab]_clk_inverter[./]} [$inst getName]]} {
    lappend root_cells $inst
  }
}
foreach inst $root_cells {
  set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
  lassign [sink_centre $output] x y
  lassign [location $inst] old_x old_y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  puts [format "cts: %s moved %.0f um to the middle of its registers" [$inst getName] \
    [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
}
detailed_placement

# Test inputs of the clock muxes
# The tree builder would follow each mux's test input back to the core_clk
# pad and hang the ADC, ring and output registers on the core_clk tree. The
# test inputs are therefore taken off while the trees are built and put
# back on the core_clk root net afterwards.
set test_inputs [list]
dict for {clock root} $clock_roots {
  if {$root ne $clock} {
    set iterm [[$block findInst $root] findITerm A1]
    lappend test_inputs $iterm
    $iterm disconnect
  }
}

# Trees
# The router's tree builder takes its skew bound from the tool settings.
set tool_options [expr {[info exists ::env(CTS_TOOL_OPTIONS)] ? $::env(CTS_TOOL_OPTIONS) : {}}]
clock_tree_synthesis -sink_clustering_size $clock_fanout_limit -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$tool_options
report_cts -out_file $reports_dir/7_cts_trees.rpt

set core_root [pad_core_net core_clk]
foreach iterm $test_inputs {
  $iterm connect $core_root
}
repair_clock_nets
estimate_parasitics -placement

# Early SRAM clocks
# Each SRAM read clock pin is moved up its tree until it sees the clock
# sram_clock_lead ahead of the earliest of its read registers. The FIFO
# write clocks stay as built, because their data is launched half an ADC
# period earlier on the falling edge and needs no early clock. Nets that
# already drive clock_fanout_limit pins, and nets above a clock gate, are
# passed over. Where the nearest net with room is too early, the pin gets one
# or two buffers of its own from there, and a pin that moves to a net of the
# other polarity gets an inverter.
# The delays of new cells and of the nets they load are only estimated, and
# a new cell first stands on the SRAM pin, so every pass is legalized and
# timed again before the next one mends the pins still further than
# sram_clock_lead_tolerance from sram_clock_lead. The tree buffers and old
# tap cells that drove only a moved pin are removed.
proc pin_arrival {iterm edge} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_$edge]
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

set tap_buffer sg13g2_buf_4
set tap_buffer_delay 0.2
set tap_inverter sg13g2_inv_2
set tap_inverter_delay 0.08

proc tap_cell {master input pin prefix} {
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::tap_count($prefix)]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
  set box [$pin getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $output
}

# Hang a pin on a net, through an inverter and buffers of its own
# The cells that drove only the pin before are removed, if their names
# match one of the patterns.
proc hang {pin net inverted buffers prefix patterns} {
  set old_net [$pin getNet]
  $pin disconnect
  if {$inverted} {
    set net [tap_cell $::tap_inverter $net $pin $prefix]
  }
  for {set count 0} {$count < $buffers} {incr count} {
    set net [tap_cell $::tap_buffer $net $pin $prefix]
  }
  $pin connect $net
  remove_idle_cells $old_net $patterns
}

proc remove_idle_cells {net patterns} {
  while {[net_loads $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set matched 0
    foreach pattern $patterns {
      set matched [expr {$matched || [string match $pattern [[$driver getInst] getName]]}]
    }
    if {!$matched} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc sram_lead {pin registers} {
  set reference [tcl::mathfunc::min {*}[lmap register $registers {pin_arrival [$register findITerm CLK] rise}]]
  return [expr {$reference - [pin_arrival $pin rise]}]
}

proc lead_error {lead cells} {
  lassign $::sram_clock_lead_range low high
  set error [expr {abs($lead - $::sram_clock_lead) + 0.01 * $cells}]
  return [expr {$lead >= $low && $lead <= $high ? $error : $error + 1.0}]
}

proc net_sinks {net pin} {
  set sinks [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $pin} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Move a pin up its tree
# Each likely net is tried in turn: the pin is hung on it, legalized and
# timed, and the best is kept. Estimated delays alone picked badly, because a
# tap buffer with its wire to the SRAM came out up to 0.08 ns slower than
# estimated, and a tap on a net with a small driver made that net's other
# loads later, which adds to the skew. Such a slowdown therefore counts
# against a net as much as a miss of the lead.
proc retap {pin registers} {
  lassign $::sram_clock_lead_range low high
  set lead [sram_lead $pin $registers]
  set reference [expr {$lead + [pin_arrival $pin rise]}]
  set net [$pin getNet]
  set inverted 0
  set candidates [list]
  while {1} {
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set source [$net getFirstOutput]
    if {$inverted} {
      set arrival [expr {[pin_arrival $source fall] + $::tap_inverter_delay}]
    } else {
      set arrival [pin_arrival $source rise]
    }
    if {$reference - $arrival > $high + 2 * $::tap_buffer_delay + 0.2} {
      break
    }
    if {[net_loads $net] >= $::clock_fanout_limit} {
      continue
    }
    foreach buffers {0 1 2} {
      set estimate [expr {$reference - $arrival - $buffers * $::tap_buffer_delay}]
      lappend candidates [list [lead_error $estimate [expr {$buffers + $inverted}]] $net $inverted $buffers]
    }
  }
  set best ""
  set best_error [lead_error $lead 0]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    lassign $candidate estimate net inverted buffers
    set original [$pin getNet]
    set sinks [net_sinks $net $pin]
    set before [lmap sink $sinks {pin_arrival $sink rise}]
    hang $pin $net $inverted $buffers sram_clock_trial {}
    detailed_placement
    estimate_parasitics -placement
    set slowdown 0.0
    foreach sink $sinks old $before {
      set slowdown [expr {max($slowdown, [pin_arrival $sink rise] - $old)}]
    }
    set error [expr {[lead_error [sram_lead $pin $registers] [expr {$buffers + $inverted}]] + $slowdown}]
    hang $pin $original 0 0 sram_clock_trial sram_clock_trial_*
    if {$error < $best_error} {
      set best [list $net $inverted $buffers]
      set best_error $error
    }
  }
  if {$best eq ""} {
    return 0
  }
  hang $pin {*}$best sram_clock_tap {sram_clock_tap_* clkbuf_*}
  return 1
}

set read_registers [sram_read_registers]
set sram_leads [dict create]
foreach pass {1 2 3} {
  dict for {key sram} [srams] {
    foreach pin [$sram getITerms] {
      if {![string match {[AB]_CLK} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
        continue
      }
      set port [string index [[$pin getMTerm] getName] 0]
      set registers [list]
      dict for {register data_pin} $read_registers {
        if {[$data_pin getInst] eq $sram && [string index [[$data_pin getMTerm] getName] 0] eq $port} {
          lappend registers $register
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set lead [sram_lead $pin $registers]
      if {$pass == 1} {
        dict set sram_leads "$key [[$pin getMTerm] getName]" [list $registers $lead]
      }
      if {$pass == 1 || abs($lead - $sram_clock_lead) > $sram_clock_lead_tolerance} {
        set moved [retap $pin $registers]
        puts [format "cts: pass %d SRAM %-7s %s lead %+.3f ns, %s" $pass $key [[$pin getMTerm] getName] $lead \
          [expr {$moved ? "moved" : "left"}]]
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {entry values} $sram_leads {
  lassign $entry key name
  lassign $values registers before
  set after [sram_lead [[dict get [srams] $key] findITerm $name] $registers]
  puts [format "cts: SRAM %-7s %s lead %+.3f ns before, %+.3f ns after" $key $name $before $after]
}

# Test clocks in shift
# In shift each clock mux passes core_clk from its test input, and the trees
# behind the muxes are short, so their registers would see the clock about
# 1 ns before the core_clk registers, beyond the port skew that sign-off
# allows between registers on port paths. Each test input therefore moves
# from the core_clk root to the core_clk tree net whose arrival, with the mux
# and its tree, brings the mux's registers nearest to the mean arrival of
# the core_clk registers. Only nets above every clock gate qualify, so the
# trees still run in capture, and a net far from the mux costs its wire.
set registers_by_tree [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] isBlock]
      || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend registers_by_tree [clock_tree $inst] $pin
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set core_tree ""
dict for {tree pins} $registers_by_tree {
  if {$core_tree eq "" || [llength $pins] > [llength [dict get $registers_by_tree $core_tree]]} {
    set core_tree $tree
  }
}
set core_mean [mean_arrival [dict get $registers_by_tree $core_tree]]

set core_nets [list]
set pending [list $core_root]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend core_nets $net
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      lappend pending [[$cell findITerm X] getNet]
    }
  }
}

dict for {clock root} $clock_roots {
  if {$root eq $clock} {
    continue
  }
  set mux [$block findInst $root]
  set input [$mux findITerm A1]
  set output [$mux findITerm X]
  if {![dict exists $registers_by_tree $root]} {
    puts "cts: $clock has no registers behind [$mux getName]"
    continue
  }
  set tree_delay [expr {[mean_arrival [dict get $registers_by_tree $root]] - [pin_arrival $output rise]}]
  set mux_delay [expr {[pin_arrival $output rise] - [pin_arrival [$mux findITerm A0] rise]}]
  set target [expr {$core_mean - $tree_delay - $mux_delay}]
  lassign [location $mux] mux_x mux_y
  set best ""
  set best_cost Inf
  foreach net $core_nets {
    if {[net_loads $net] >= $clock_fanout_limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival [pin_arrival $input rise]
      lassign [list $mux_x $mux_y] x y
    } else {
      set arrival [pin_arrival $driver rise]
      lassign [location [$driver getInst]] x y
    }
    set wire [expr {$test_clock_wire_delay * [microns [expr {abs($x - $mux_x) + abs($y - $mux_y)}]] / 1000.0}]
    set cost [expr {abs($arrival + $wire - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set before [pin_arrival $input rise]
  $input disconnect
  $input connect $best
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: %s test input on %s, arrival %.3f ns before, %.3f ns after, aim %.3f ns (core mean %.3f, tree %.3f)" \
    $clock [$best getName] $before [pin_arrival $input rise] $target $core_mean $tree_delay]
}

# Clock fanout
set overloaded 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] is_clock]} {
    continue
  }
  if {[net_loads $net] > $clock_fanout_limit} {
    puts "cts: clock net [$net getName] drives [net_loads $net] pins"
    incr overloaded
  }
}
if {$overloaded > 0} {
  error "cts: $overloaded clock nets over the fanout limit of $clock_fanout_limit"
}

# Legal placement
global_connect
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports_dir/7_cts_latency.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/7_cts_electrical.rpt

write_stage 7_cts
