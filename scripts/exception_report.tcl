# Endpoints under each timing exception of bpm_top, per mode

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/queries.tcl
set database [expr {[info exists ::env(EXCEPTION_DB)] ? $::env(EXCEPTION_DB) : "$results_dir/10_route.odb"}]
read_scenes $database {func shift} slow
estimate_parasitics -placement

proc endpoints {scene args} {
  set names [dict create]
  foreach delay {max min} {
    foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -unconstrained] {
      dict set names [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict size $names]
}

proc clock_pins {roots} {
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set iterm [[[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    if {[lsearch -exact $roots [clock_domain $iterm]] >= 0} {
      incr count
    }
  }
  return $count
}

# Functional mode
puts [format "%-6s %-58s %9s" mode exception endpoints]
puts [format "%-6s %-58s %9d" func "max delay 6.4 ns, no hold: rst_n" [endpoints func_slow -from [get_ports rst_n]]]
puts [format "%-6s %-58s %9d" func "max delay 6.4 ns, no hold: trig" [endpoints func_slow -from [get_ports trig]]]
foreach {from to} {adca_clk core_clk adcb_clk core_clk core_clk adca_clk core_clk adcb_clk ring_clk core_clk core_clk ring_clk} {
  puts [format "%-6s %-58s %9d" func "max delay 6.4 ns, no hold: $from to $to" \
    [endpoints func_slow -from [get_clocks $from] -to [get_clocks $to]]]
}
puts [format "%-6s %-58s %9d" func "test inputs of the four clock muxes disabled (clock pins)" \
  [clock_pins {adca_clk adcb_clk ring_clk out_clk_int}]]
set scan_pins [llength [get_pins -hierarchical -filter "name==SCD" *]]
puts [format "%-6s %-58s %9d" func "scan_en and test_mode held at 0 (scan data pins)" $scan_pins]

# Shift mode
puts [format "%-6s %-58s %9d" shift "scan_en, test_mode and rst_n held at 1 (scan data pins)" $scan_pins]
