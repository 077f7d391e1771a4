# Clock gates of bpm_top: subtree figures and gating checks for one mode and corner

set flow_dir [file join [file dirname [info script]] .. flow]
set settings_file [expr {[info exists ::env(GATING_SETTINGS)] ? $::env(GATING_SETTINGS) : "$flow_dir/settings.tcl"}]
source $settings_file
source $flow_dir/queries.tcl
set mode $::env(GATING_MODE)
set corner $::env(GATING_CORNER)
set database [expr {[info exists ::env(GATING_DB)] ? $::env(GATING_DB) : "$results_dir/10_route.odb"}]
if {![file exists $database]} {
  puts "FAIL no file $database"
  exit 1
}

# Extra wire delay (ns) on every enable, which test settings raise to prove that the checks can fail
if {![info exists gate_enable_delay]} {
  set gate_enable_delay 0.0
}

read_scenes $database $mode $corner
if {[info exists ::env(GATING_SPEF)] && $::env(GATING_SPEF) ne ""} {
  if {![file exists $::env(GATING_SPEF)]} {
    puts "FAIL no file $::env(GATING_SPEF)"
    exit 1
  }
  read_spef $::env(GATING_SPEF)
  set parasitics "extracted parasitics of $::env(GATING_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "gating_report: $database, $mode at $corner, with $settings_file and $parasitics"

set failures 0
proc check {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

proc timer_pin {inst pin} {
  return [sta::db_to_sta_pin [$inst findITerm $pin]]
}

# Clock gates
# Any latch clock gate of the kit counts, and so does any cell with a gated
# clock output whose name says it is a clock gate. The engines' activity
# gates and the out_clk gate are told apart by name, and every other gate is
# a bank gate.
set engine_gate_pattern {^u_engine\d+[./]u_clock_gate[./]}
set capture_gate_pattern {^u_clock_reset[./]u_out_clk_gate[./]}
set gates [list]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master] ||
      ([string match *clock_gate* [$inst getName]] && [$inst findITerm GCLK] ne "NULL")} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
proc gate_kind {gate} {
  if {[regexp $::engine_gate_pattern [$gate getName]]} {
    return engine
  } elseif {[regexp $::capture_gate_pattern [$gate getName]]} {
    return out_clk
  }
  return bank
}
check [expr {[llength $gates] > 0}] "[llength $gates] clock gates found"
if {[llength $gates] == 0} {
  exit 1
}

# Clock latency of a pin
# The latency is the arrival of the rising edge at the pin less the time of
# the source edge that caused it, so pins behind an odd number of inversions
# are measured from the falling source edge.
proc clock_latency {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  set clock [lindex $clocks 0]
  set scale [expr {[get_property $clock period] / [$clock period]}]
  lassign [lmap edge [$clock waveform] {expr {$edge * $scale}}] rise_time fall_time
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set inverted [expr {abs(($rise - $fall_time) - ($fall - $rise_time)) < abs(($rise - $rise_time) - ($fall - $fall_time))}]
  return [expr {$rise - ($inverted ? $fall_time : $rise_time)}]
}

# Sinks of a gate
# The walk follows the gated clock through buffers, inverters and the data
# inputs of clock muxes, past the antenna cells on its wires. It stops at
# register clock pins, macro pins and the clock pins of further gates.
proc gate_sinks {gate} {
  set sinks [dict create registers {} macros {} gates {} other {}]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$load getMTerm] getName]
      if {$name eq $::antenna_cell} {
        continue
      } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
        lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      } elseif {[string match sg13g2_mux2_* $name] && $pin in {A0 A1}} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
        dict lappend sinks gates $load
      } elseif {[$master isBlock]} {
        dict lappend sinks macros $load
      } elseif {[get_property [sta::db_to_sta_pin $load] is_register_clock]} {
        dict lappend sinks registers $load
      } else {
        dict lappend sinks other $load
      }
    }
  }
  return $sinks
}

# Subtree figures
# The subtree delay of a sink is its clock latency less that of the gate's
# clock pin. Engine gates drive whole engines and are summed apart from the
# others.
set summary [dict create]
if {$mode eq "func"} {
  set rows [list [format "%-40s %-7s %9s %6s %11s %10s %10s" gate kind registers macros "CLK (ns)" "min (ns)" "max (ns)"]]
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    set clock_pin [timer_pin $gate CLK]
    set clock_latency [clock_latency $clock_pin]
    set kind [gate_kind $gate]
    if {$clock_latency eq ""} {
      check 0 "[$gate getName]: no clock reaches its clock pin"
    }
    set delays [list]
    foreach load [concat [dict get $sinks registers] [dict get $sinks macros]] {
      set latency [clock_latency [timer_pin [$load getInst] [[$load getMTerm] getName]]]
      if {$latency ne "" && $clock_latency ne ""} {
        lappend delays [expr {$latency - $clock_latency}]
      }
    }
    set sink_count [expr {[llength [dict get $sinks registers]] + [llength [dict get $sinks macros]]}]
    if {$sink_count == 0 || [llength $delays] != $sink_count} {
      check 0 "[$gate getName]: $sink_count sinks, [llength $delays] of them clocked"
    }
    if {[llength $delays] == 0} {
      continue
    }
    set delays [lsort -real $delays]
    lappend rows [format "%-40s %-7s %9d %6d %11.3f %10.3f %10.3f" [$gate getName] $kind \
      [llength [dict get $sinks registers]] [llength [dict get $sinks macros]] $clock_latency \
      [lindex $delays 0] [lindex $delays end]]
    foreach group {gates other} {
      foreach load [dict get $sinks $group] {
        puts "NOTE [$gate getName] also drives [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    set group [expr {$kind eq "bank" ? "bank" : $kind}]
    dict lappend summary $group [list [lindex $delays 0] [lindex $delays end] $sink_count]
  }
  puts [join $rows \n]
  foreach group {bank engine out_clk} {
    if {![dict exists $summary $group]} {
      puts [format "subtree %-7s gates: none" $group]
      continue
    }
    set entries [dict get $summary $group]
    set sinks [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]]
    set low [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set high [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    puts [format "subtree %-7s gates: %d, %d sinks, delay %.3f to %.3f ns" $group [llength $entries] $sinks $low $high]
  }
}

# Enable delay of the test settings
if {$gate_enable_delay > 0} {
  foreach gate $gates {
    set load [timer_pin $gate GATE]
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    set_assigned_delay -net -scene ${mode}_$corner -from $driver -to $load $gate_enable_delay
  }
  puts "NOTE every enable wire is given a delay of $gate_enable_delay ns"
}

# Gating checks
# The setup and hold of each GATE pin are the kit cell's own checks against
# the rise of its CLK pin, timed with the constraints' uncertainty and
# derates. A gate whose enable is not timed fails too.
proc worst_slack {pin delay} {
  set slack ""
  foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set slacks [dict create]
foreach gate $gates {
  foreach delay {max min} {
    dict set slacks $gate $delay [worst_slack [timer_pin $gate GATE] $delay]
  }
}

puts [format "%-40s %-7s %-6s %-5s %11s %11s" gate kind mode corner "setup (ns)" "hold (ns)"]
set worst [dict create max Inf min Inf]
set messages [list]
foreach gate $gates {
  set columns [list]
  foreach {delay check_name} {max setup min hold} {
    set slack [dict get $slacks $gate $delay]
    if {$slack eq ""} {
      lappend columns untimed
      lappend messages "[$gate getName]: $check_name of GATE is not timed in $mode at $corner"
      continue
    }
    lappend columns [format %.3f $slack]
    dict set worst $delay [expr {min([dict get $worst $delay], $slack)}]
    if {$slack < 0} {
      lappend messages [format "%s: %s slack %.3f ns at GATE in %s at %s" [$gate getName] $check_name $slack $mode $corner]
    }
  }
  puts [format "%-40s %-7s %-6s %-5s %11s %11s" [$gate getName] [gate_kind $gate] $mode $corner {*}$columns]
}
foreach message $messages {
  check 0 $message
}
check [expr {[dict get $worst max] >= 0}] [format "worst gating setup slack %.3f ns in %s at %s" [dict get $worst max] $mode $corner]
check [expr {[dict get $worst min] >= 0}] [format "worst gating hold slack %.3f ns in %s at %s" [dict get $worst min] $mode $corner]

if {$failures > 0} {
  puts "gating_report: $failures checks failed"
  exit 1
}
puts "gating_report: all checks passed"
