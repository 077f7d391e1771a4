# Global placement, repair, scan stitching and detailed placement of bpm_top

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_stage $results_dir/3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock estimates before the tree
# The clock tree stage must tap every SRAM clock pin 0.3 ns ahead of the
# registers around it. Until the tree is built, the registers get that much
# ideal latency and the SRAM clock pins none.
set register_latency 0.3
set_clock_latency $register_latency [get_clocks {core_clk out_clk_int}]
dict for {key sram} [srams] {
  set_clock_latency 0.0 [get_pins -of_objects [get_cells [$sram getName]] -filter "is_register_clock==1"]
}

# The forwarded clock leaves through the forwarding register and its 16 mA
# pad, which ideal clocks leave out, so each out_data path would look about
# 4.5 ns late. The register's clock-to-Q (0.45 ns) and the pad's rise into
# 8 pF (3.9 ns) at the slow corner, with the 5% late derate, stand in as
# source latency until the tree stage times the real path. The slower fall
# of the core_clk input pad would add about 0.55 ns more. It is left out to
# keep the estimate on the safe side for setup.
set_clock_latency -source [expr {$register_latency + 4.5}] [get_clocks out_clk]

# Fixed register sites
# A register is put on the free site nearest to a point and fixed there.
# Rows are already cut around the macros, so only placement blockages and
# cells fixed before it are kept clear. Fixed registers also keep their
# size, because a larger flop would overlap its fixed neighbour.
set block [ord::get_db_block]
set rows [list]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
}
set taken [dict create]
set fixed_registers [list]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $rows {
    lassign $entry row x1 y1 x2
    if {$y1 >= [$box yMin] && $y1 < [$box yMax]} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_left_edge {row origin low high site width want} {
  set taken [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}]
  set tries [list $want $low [expr {$high - $width}]]
  foreach span $taken {
    lappend tries [expr {[lindex $span 0] - $width}] [lindex $span 1]
  }
  set best ""
  foreach try $tries {
    set left [expr {$origin + round(double($try - $origin) / $site) * $site}]
    if {$left < $low} {
      incr left $site
    } elseif {$left + $width > $high} {
      incr left -$site
    }
    if {$left < $low || $left + $width > $high} {
      continue
    }
    set clear 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($left - $want) < abs($best - $want))} {
      set best $left
    }
  }
  return $best
}

# A cell of an engine group must lie wholly inside one box of its region.
proc fix_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set group [$inst getGroup]
  set boxes [expr {$group eq "NULL" ? {} : [[$group getRegion] getBoundaries]}]
  set best_cost Inf
  foreach entry [lsort -real -index 0 [lmap entry $::rows {
    list [expr {abs([lindex $entry 2] + $height / 2.0 - $y)}] {*}$entry
  }]] {
    lassign $entry distance row x1 y1 x2 site
    if {$distance >= $best_cost} {
      break
    }
    set spans [expr {$group eq "NULL" ? [list [list $x1 $x2]] : {}}]
    foreach box $boxes {
      if {[$box yMin] <= $y1 && [$box yMax] >= $y1 + $height} {
        lappend spans [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]
      }
    }
    foreach span $spans {
      set left [free_left_edge $row $x1 {*}$span $site $width [expr {round($x - $width / 2.0)}]]
      if {$left eq ""} {
        continue
      }
      set cost [expr {$distance + abs($left + $width / 2.0 - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $left $y1]
      }
    }
  }
  if {![info exists best]} {
    error "place: no free site for [$inst getName]"
  }
  lassign $best row left bottom
  dict lappend ::taken $row [list $left [expr {$left + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lappend ::fixed_registers $inst
  return $best_cost
}

# SRAM read registers
# SRAM clock-to-output leaves no time for wire or logic before the read
# registers, so each one is fixed in front of its own pin, in the order of
# the pins along the macro edge.
set read_registers [sram_read_registers]
set pins [list]
dict for {register pin} $read_registers {
  set box [$pin getBBox]
  lappend pins [list $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set distances [dict create]
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $pins]] {
  lassign $entry register x y
  dict set distances $register [microns [fix_near $register $x $y]]
}
set farthest [tcl::mathfunc::max {*}[dict values $distances]]
puts [format "place: %d SRAM read registers fixed at their pins, %.1f um away on average, %.1f um at most" \
  [dict size $distances] [expr {[tcl::mathop::+ {*}[dict values $distances]] / [dict size $distances]}] $farthest]
if {$farthest > $read_register_reach} {
  error "place: an SRAM read register is $farthest um from its pin"
}

# Output registers
# Registers that drive an east pad (the output bus, out_valid and the
# forwarding register of out_clk) are fixed at the core edge nearest to the
# pad. Where a result SRAM stands between, they land beside it.
set core [$block getCoreArea]
foreach entry [dict get $pad_sides east] {
  if {[regexp {^(vdd|vss|iovdd|iovss)\d+$} $entry]} {
    continue
  }
  set register [port_register $entry]
  if {$register eq "NULL"} {
    error "place: no register drives $entry"
  }
  lassign [location [pad_instance east $entry]] x y
  set cost [fix_near $register [expr {min($x, [$core xMax])}] $y]
  puts [format "place: %s from %s, %.1f um from the core edge" [$register getName] $entry [microns $cost]]
}

# Global placement
global_placement -timing_driven -density $place_density

# Repair cells before the read registers
# Timing-driven placement may still buffer an SRAM output. The buffers and
# inverter pairs between a pin and its fixed register are taken out, so the
# register loads the pin alone.
set removed 0
dict for {register pin} $read_registers {
  set data [$register findITerm D]
  set net [$data getNet]
  lassign [source_of $net] driver inversions
  if {$net eq [$pin getNet] || $driver ne $pin || $inversions % 2} {
    continue
  }
  $register setDoNotTouch 0
  $data disconnect
  $data connect [$pin getNet]
  $register setDoNotTouch 1
  while {$net ne [$pin getNet] && [llength [$net getITerms]] == 1} {
    set cell [[$net getFirstOutput] getInst]
    set next [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
    incr removed
  }
}
puts "place: $removed repair cells removed before SRAM read registers"

# Electrical repair
# The scan enable reaches every flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design
write_stage 4_gplace

# Scan chains
# Chain ends can lie far from their pads, so the new scan wires get a
# second electrical repair. Stitching cannot connect the scan input of a
# dont_touch cell, so the fixed registers drop that mark while it runs.
foreach inst $fixed_registers {
  $inst setDoNotTouch 0
}
source [file join [file dirname [info script]] scan_stitch.tcl]
foreach inst $fixed_registers {
  $inst setDoNotTouch 1
}
repair_design
write_stage 5_stitched

# Detailed placement
# The annealing pass after legalization brings back gates that global
# placement left beside a fixed register, far from the rest of their logic.
join_regions
detailed_placement
estimate_parasitics -placement
improve_placement
check_placement -verbose

# Spare cells
# The spare groups are added once every cell is legal, so that the grid
# points fall on finished placement, and ahead of the clock trees, whose
# builder then clocks the spare flops from core_clk like any other sink.
# They stay out of the scan chains, which are already stitched.
source [file join [file dirname [info script]] spare_cells.tcl]

# Engine regions
# The regions are removed once the engines are legalized. Cells made later
# (clock buffers, repair and hold buffers, tie cells) belong to no group, and
# the legalizer keeps such cells out of every region. With the regions kept,
# half of the clock leaf buffers landed over 200 um from their loads, in the
# centre column and the FIFO A cut-out, and the wires of engine 1 that
# crossed the west SRAM stack overflowed global routing there.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/6_placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/6_placed_electrical.rpt

write_stage 6_placed
write_def $results_dir/6_placed.def
