# Floorplan and scan check of the placed bpm_top against the flow's settings

set flow_dir [file join [file dirname [info script]] .. flow]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$flow_dir/settings.tcl"}]
source $settings_file
source $flow_dir/queries.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/6_placed.odb"}]
read_db $database
puts "check_floorplan: $database with $settings_file"

set block [ord::get_db_block]
set failures 0
proc check {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}
proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Utilization
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] &&
            ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / [area $core]}]
check utilization [expr {$utilization <= $core_utilization_max}] \
  [format "%.1f%% of the core (limit %.1f%%), cells %.0f um2, macros %.0f um2" \
  $utilization $core_utilization_max $cell_area $macro_area]

# Macro keep-outs
set macros [srams]
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set short_halos [list]
set intruders 0
set keepouts [list]
dict for {key inst} $macros {
  set own [$inst getHalo]
  if {$own eq "NULL" || [$own xMin] < $halo || [$own yMin] < $halo || [$own xMax] < $halo || [$own yMax] < $halo} {
    lappend short_halos [$inst getName]
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      break
    }
  }
}
check macro_halos [expr {[llength $short_halos] == 0}] "halo under $macro_halo um on [llength $short_halos] SRAMs"
check macro_keepouts [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"

# SRAM supply pins
# Every Metal4 supply stripe of every SRAM must carry at least one via of
# its own net, whether it is reached by Metal5 (upright) or by a TopMetal1
# via stack (turned).
set metal4_vias [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend metal4_vias [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set open_stripes 0
set stripes 0
dict for {key inst} $macros {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set vias [list]
    if {$net ne "NULL" && [dict exists $metal4_vias [$net getName]]} {
      foreach via [dict get $metal4_vias [$net getName]] {
        lassign $via x1 y1 x2 y2
        if {$x2 > [$outline xMin] && $x1 < [$outline xMax] && $y2 > [$outline yMin] && $y1 < [$outline yMax]} {
          lappend vias $via
        }
      }
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      incr stripes
      set reached 0
      foreach via $vias {
        lassign $via x1 y1 x2 y2
        if {$x2 > [$rect xMin] && $x1 < [$rect xMax] && $y2 > [$rect yMin] && $y1 < [$rect yMax]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        incr open_stripes
      }
    }
  }
}
check sram_supplies [expr {$stripes > 0 && $open_stripes == 0}] "$open_stripes of $stripes Metal4 supply stripes without a via"

# Pad sides
set die [$block getDieArea]
set band [expr {round(($pad_ring_offset + 180) * [$block getDefUnits])}]
set misplaced [list]
set listed 0
dict for {side entries} $pad_sides {
  set previous -1
  foreach entry $entries {
    set inst [pad_instance $side $entry]
    lassign [location $inst] x y
    set along [expr {$side in {west east} ? $y : $x}]
    set inside [switch $side {
      west {expr {$x < [$die xMin] + $band}}
      east {expr {$x > [$die xMax] - $band}}
      south {expr {$y < [$die yMin] + $band}}
      north {expr {$y > [$die yMax] - $band}}
    }]
    if {!$inside || $along <= $previous} {
      lappend misplaced "$entry ($side)"
    }
    set previous $along
    incr listed
  }
}
set pads 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pads
  }
}
check pad_sides [expr {[llength $misplaced] == 0 && $pads == $listed}] \
  "$pads pads, $listed listed, out of side or order: [join $misplaced {, }]"

# Macro orientation
# Tap SRAM pins face their engine, FIFO pins face east and the result SRAM
# pins face west. Upright and turned SRAMs are told apart because the power
# grid reaches their Metal4 pins in different ways.
set wrong [list]
dict for {key inst} $macros {
  if {[regexp {^tap(\d)(\d)$} $key -> engine number]} {
    set north [expr {$engine % 2 == 0}]
    set facing [expr {$north == ($number == 0) ? "south" : "north"}]
    set upright 1
  } else {
    set facing [expr {[string match fifo_* $key] ? "east" : "west"}]
    set upright 0
  }
  set orientation [$inst getOrient]
  if {[macro_pin_side $inst] ne $facing || ($orientation in {R0 MX MY R180}) != $upright} {
    lappend wrong "[$inst getName] $orientation"
  }
}
check macro_orientation [expr {[llength $wrong] == 0}] "wrong: [join $wrong {, }]"

# SRAM read registers
# Each register behind an SRAM data output stands within read_register_reach
# of its pin and takes the pin's own net, with no cell between.
set read_registers [sram_read_registers]
set far 0
set behind_cells 0
dict for {register pin} $read_registers {
  set box [$pin getBBox]
  lassign [location $register] x y
  set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  if {[microns $distance] > $read_register_reach} {
    incr far
  }
  if {[[$register findITerm D] getNet] ne [$pin getNet]} {
    incr behind_cells
  }
}
check read_registers [expr {[dict size $read_registers] > 0 && $far == 0 && $behind_cells == 0}] \
  "[dict size $read_registers] registers, $far farther than $read_register_reach um from their pin, $behind_cells behind other cells"

# Scan chains
# Each chain is followed back from its test mux to its scan-in pad.
set scan_masters [dict values $scan_flop_map]
set scan_enable [pad_core_net scan_en]
set lengths [list]
set missing_lockups 0
set extra_lockups 0
set bad_ends [list]
set chained [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port [expr {$chain < 12 ? "adca_data\[$chain\]" : "adcb_data\[[expr {$chain - 12}]\]"}]
  set in_pad [pad_instance {} $in_port]
  lassign [source_of [pad_core_net "out_data\[$chain\]"]] driver inversions
  set net [[[$driver getInst] findITerm A1] getNet]
  set length 0
  set later_tree ""
  set end_latch 0
  while {1} {
    lassign [source_of $net] driver inversions
    if {$driver eq "NULL" || $inversions % 2} {
      lappend bad_ends "chain $chain broken"
      break
    }
    set inst [$driver getInst]
    if {$inst eq $in_pad} {
      break
    }
    set master [[$inst getMaster] getName]
    if {$master ne $scan_lockup_master && [lsearch -exact $scan_masters $master] < 0} {
      lappend bad_ends "chain $chain runs through $master"
      break
    }
    set tree [clock_tree $inst]
    if {$master eq $scan_lockup_master} {
      if {$length == 0 && $later_tree eq "" && !$end_latch} {
        set end_latch 1
      } elseif {$later_tree eq "" || $later_tree eq $tree} {
        incr extra_lockups
      }
      set later_tree ""
      set net [[$inst findITerm D] getNet]
      continue
    }
    if {$length == 0 && [is_first_stage $inst]} {
      lappend bad_ends "chain $chain ends on [$inst getName]"
    }
    # The last flop hands its bit to the scan-out pad. On an inverted clock
    # it needs a lockup latch after it, which holds the bit until the rising
    # edge; on a plain one a latch there would let it go half a cycle early.
    if {$length == 0} {
      lassign [source_of [[$inst findITerm CLK] getNet]] root clock_inversions
      if {$clock_inversions % 2 != $end_latch} {
        lappend bad_ends "chain $chain ends on [$inst getName] ([expr {$clock_inversions % 2 ? "inverted" : "plain"}] clock) [expr {$end_latch ? "with" : "without"}] a lockup latch"
      }
    }
    if {$later_tree ne "" && $later_tree ne $tree} {
      incr missing_lockups
    }
    dict set chained $inst 1
    set later_tree $tree
    incr length
    set net [[$inst findITerm SCD] getNet]
  }
  lappend lengths $length
}
# Spare flops are added after stitching, with their scan pins tied, so
# they are counted apart and not held to the chains or to scan_en.
set flops 0
set unchained 0
set off_enable 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_spare $inst]} {
    incr spare_flops [expr {[lsearch -exact $scan_masters $master] >= 0}]
  } elseif {[dict exists $scan_flop_map $master] && ![is_scan_excluded [$inst getName]]} {
    incr unchained
  } elseif {[lsearch -exact $scan_masters $master] >= 0} {
    incr flops
    if {![dict exists $chained $inst]} {
      incr unchained
    }
    lassign [source_of [[$inst findITerm SCE] getNet]] driver inversions
    set enable_net [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm p2c]}]
    if {$enable_net eq "NULL" || [$enable_net getNet] ne $scan_enable || $inversions % 2} {
      incr off_enable
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check scan_chains [expr {[llength $lengths] == $scan_chain_count && [llength $bad_ends] == 0 && $unchained == 0}] \
  "[llength $lengths] chains over $flops flops, $unchained flops outside them, $spare_flops spare flops [join $bad_ends {, }]"
check scan_balance [expr {$longest > 0 && $longest - $shortest <= $scan_balance * $longest}] \
  "lengths $shortest to $longest, limit [expr {round(100 * $scan_balance)}]%"
check scan_lockups [expr {$missing_lockups == 0 && $extra_lockups == 0}] \
  "$missing_lockups tree changes without a lockup latch, $extra_lockups latches within one tree"
check scan_enable [expr {$off_enable == 0}] "$off_enable scan flops not reached by scan_en"

# Routing layers
# Signals and clocks stay on Metal2 to Metal5, and the top metals carry
# power alone.
set routing_ok [expr {$signal_layers eq "Metal2-Metal5" && $clock_layers eq "Metal2-Metal5" &&
  [lsort $power_layers] eq {TopMetal1 TopMetal2}}]
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check routing_layers [expr {$routing_ok && "$lowest-$highest" eq $signal_layers}] \
  "settings: signal $signal_layers, clock $clock_layers, power $power_layers; database: $lowest-$highest"

# TopMetal2 spacing
# Where a TopMetal2 line is wider than 5 um and runs beside another for over
# 50 um, the two must stay 5 um apart (the kit's TM2.bR).
set lines [list]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]] [$net getName]]
      }
    }
  }
}
set close_lines 0
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $lines $i] a1 b1 a2 b2 net_a
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $lines $j] c1 d1 c2 d2 net_b
    set wide [expr {min($a2 - $a1, $b2 - $b1) > 5.0 || min($c2 - $c1, $d2 - $d1) > 5.0}]
    set gap_x [expr {max($c1 - $a2, $a1 - $c2)}]
    set gap_y [expr {max($d1 - $b2, $b1 - $d2)}]
    set run_x [expr {min($a2, $c2) - max($a1, $c1)}]
    set run_y [expr {min($b2, $d2) - max($b1, $d1)}]
    if {$wide && (($gap_y > 0 && $gap_y < 5.0 && $run_x > 50.0) || ($gap_x > 0 && $gap_x < 5.0 && $run_y > 50.0))} {
      incr close_lines
    }
  }
}
check topmetal2_spacing [expr {$close_lines == 0}] "$close_lines pairs of $count supply lines closer than 5 um"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
