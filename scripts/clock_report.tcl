# Clock skew, insertion delay and clock slew of bpm_top for one mode and corner

set flow_dir [file join [file dirname [info script]] .. flow]
set settings_file [expr {[info exists ::env(CLOCK_SETTINGS)] ? $::env(CLOCK_SETTINGS) : "$flow_dir/settings.tcl"}]
source $settings_file
source $flow_dir/queries.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$results_dir/8_repair.odb"}]

# One corner per session
# Generated clocks take their source latency from every loaded corner, so
# a report is only exact with a single corner in the session.
read_scenes $database $mode $corner
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted parasitics of $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clock_report: $database, $mode at $corner, with $settings_file and $parasitics"

# Sink latencies
# The latency of a clock pin is the arrival of its rising edge less the
# time of the source edge that caused it. Pins behind an odd number of
# inversions are clocked by the falling source edge and are kept apart,
# because the pad's own rise and fall delays differ by up to 0.9 ns, which
# is a duty-cycle error and not skew of the tree.
set latencies [dict create]
set sink_latency [dict create]
set unclocked 0
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set clock [lindex $clocks 0]
  set scale [expr {[get_property $clock period] / [$clock period]}]
  lassign [lmap edge [$clock waveform] {expr {$edge * $scale}}] rise_time fall_time
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set inverted [expr {abs(($rise - $fall_time) - ($fall - $rise_time)) < abs(($rise - $rise_time) - ($fall - $fall_time))}]
  set latency [expr {$rise - ($inverted ? $fall_time : $rise_time)}]
  set name [get_full_name $pin]
  set slash [string last / $name]
  set iterm [[[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
  set domain [clock_domain $iterm]
  if {$domain eq ""} {
    set domain "(no root)"
  }
  dict lappend latencies [list $domain [expr {$inverted ? "fall" : "rise"}]] [list $latency $name]
  dict set sink_latency $name [list $domain $latency]
}

# Skew and insertion delay
set failures 0
proc check {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  if {!$passed} {
    incr ::failures
  }
}

puts [format "%-12s %-5s %6s %9s %9s %9s  %s" domain edge sinks "min (ns)" "max (ns)" "skew (ns)" "earliest and latest sink"]
foreach key [lsort [dict keys $latencies]] {
  lassign $key domain edge
  set sinks [lsort -real -index 0 [dict get $latencies $key]]
  lassign [lindex $sinks 0] earliest first
  lassign [lindex $sinks end] latest last
  set skew [expr {$latest - $earliest}]
  puts [format "%-12s %-5s %6d %9.3f %9.3f %9.3f  %s %s" $domain $edge [llength $sinks] $earliest $latest $skew $first $last]
  check [expr {$domain ne "(no root)"}] "$domain $edge: every clock pin has a tree root"
  check [expr {$skew <= $clock_skew_limit}] [format "%s %s: skew %.3f ns, limit %.3f ns" $domain $edge $skew $clock_skew_limit]
  check [expr {$latest <= $clock_insertion_limit}] [format "%s %s: insertion delay %.3f ns, limit %.3f ns" $domain $edge $latest $clock_insertion_limit]
}
check [expr {$unclocked == 0}] "$unclocked clock pins see no clock"

# Registers that an ECO added
# Their insertion delay is printed against the range of their domain, which
# the skew check above already covers.
if {[info exists ::env(CLOCK_ECO_CHANGES)] && $::env(CLOCK_ECO_CHANGES) ne ""} {
  set changes [open $::env(CLOCK_ECO_CHANGES)]
  set section ""
  set added [list]
  foreach line [split [read $changes] \n] {
    if {[regexp {^(\w+) \d+$} $line -> section]} {
      continue
    }
    if {$section eq "registers" && [string trim $line] ne ""} {
      lappend added [string trim $line]
    }
  }
  close $changes
  puts "registers added by the ECO: [llength $added]"
  foreach register $added {
    set pins [get_pins -of_objects [get_cells $register] -filter "is_register_clock==1"]
    check [expr {[llength $pins] == 1 && [dict exists $sink_latency [get_full_name [lindex $pins 0]]]}] \
      "$register has a timed clock pin"
    if {[llength $pins] == 1 && [dict exists $sink_latency [get_full_name [lindex $pins 0]]]} {
      lassign [dict get $sink_latency [get_full_name [lindex $pins 0]]] domain latency
      set range [lsort -real [lmap sink [dict get $latencies [list $domain rise]] {lindex $sink 0}]]
      puts [format "  %-48s %-10s insertion %.3f ns, domain %.3f to %.3f ns" $register $domain $latency \
        [lindex $range 0] [lindex $range end]]
    }
  }
}

# Clock slew
# A clock-path slew limit in the constraints is held at every pin of the
# clock network, from the pads through buffers, gates and muxes to the
# clock pins.
set constraints [read [set file [open $::env(SDC_[string toupper $mode])]]]
close $file
if {[regexp -line {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?.*} $constraints line limit] &&
    [string match *-clock_path* $line]} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  check [expr {$over == 0}] [format "clock slew: %d pins over %.3f ns, worst %.3f ns at %s" $over $limit $worst $worst_pin]
} else {
  puts "NOTE the $mode constraints set no clock-path slew limit, so clock slew is not judged"
}

# SRAM read clocks
# Each SRAM read clock pin is tapped early on its tree. The lead is the
# earliest clock arrival at the SRAM's read registers less the arrival at its
# clock pin, and the slack is that of the worst setup path launched by the
# pin. Both are printed only.
puts [format "%-7s %-5s %9s %16s" sram pin "lead (ns)" "read slack (ns)"]
set read_registers [sram_read_registers]
dict for {key sram} [srams] {
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match {[AB]_CLK} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrivals [list]
    dict for {register data_pin} $read_registers {
      if {[$data_pin getInst] eq $sram && [string index [[$data_pin getMTerm] getName] 0] eq [string index $name 0]} {
        lappend arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set pin [get_pins [$sram getName]/$name]
    set lead [expr {[tcl::mathfunc::min {*}$arrivals] - [get_property $pin arrival_max_rise]}]
    set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts [format "%-7s %-5s %+9.3f %16s" $key $name $lead $slack]
  }
}

if {$failures > 0} {
  puts "clock_report: $failures checks failed"
  exit 1
}
puts "clock_report: all checks passed"
