# Full timing of the chip's ports at one corner, from the routed database and its SPEF

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow queries.tcl]
source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(VIEWS_CORNER)

# The session that wrote the model is repeated here from the routed database and the SPEF
read_scenes $results_dir/11_fill.odb func $corner
remove_physical_cells
read_spef $::env(VIEWS_SPEF)

# Paths from each input and to each output
# Every register that a port reaches is listed, on both edges of the data.
set report $::env(VIEWS_REPORT)
set clock_ports [list]
set clock_roots [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[get_ports -quiet $name] ne "" && [get_property [get_ports $name] direction] eq "input"} {
      lappend clock_ports $name
      if {![get_property $clock is_generated]} {
        lappend clock_roots "[get_name $clock]=$name"
      }
    }
  }
}
set clock_ports [lsort -unique $clock_ports]
proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}
close [open $report w]
note "clock ports: $clock_ports"
note "clock roots: [lsort $clock_roots]"
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  foreach edge {rise fall} {
    note "=== $port from"
    sta::redirect_file_append_begin $report
    report_checks -${edge}_from [get_ports $port] -path_delay min_max -group_path_count 1000 \
      -endpoint_path_count 4 -format full_clock_expanded -digits 5
    sta::redirect_file_end
  }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  foreach edge {rise fall} {
    note "=== $port to"
    sta::redirect_file_append_begin $report
    report_checks -${edge}_to [get_ports $port] -path_delay min_max -group_path_count 1000 \
      -endpoint_path_count 4 -format full_clock_expanded -digits 5
    sta::redirect_file_end
  }
}

# Clock pins behind asynchronous inputs
# Paths under set_max_delay -ignore_clock_latency show no capture clock, so the early and
# late latency of each register they reach is listed here. The endpoints are gathered first,
# because a later arrival query renews the search and frees the path objects.
note "=== latencies"
set endpoints [list]
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
}
foreach endpoint [lsort -unique $endpoints] {
  set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "is_register_clock==1"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  note [format "latency %s %.5f %.5f %.5f %.5f" $endpoint \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
    [get_property $clock_pin arrival_min_fall] [get_property $clock_pin arrival_max_fall]]
}
puts "port timing written to $::env(VIEWS_REPORT)"
