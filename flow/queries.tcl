# Design queries used by the layout stages and the floorplan check

proc read_libraries {} {
  foreach file $::slow_liberty_files {
    read_liberty $file
  }
}

proc read_stage {odb_file} {
  read_libraries
  read_db $odb_file
  read_sdc $::env(SDC_FUNC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc write_stage {name} {
  write_db $::results_dir/$name.odb
}

# Via resistance
# The database carries the cut resistances of the platform's setRC.tcl (2 ohm on Via1 to Via4,
# 0.4 and 0.22 on the top vias), which serve estimates. The technology LEF gives a cut 20 ohm on
# Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2 and 22 on Cont, and sign-off timing takes those, so
# every cut layer is set from the LEF before an extraction. The extractor reads its via
# resistance from the cut layers, not from the rules file.
proc set_cut_resistances {} {
  set lef_file [lindex $::lef_files 0]
  set handle [open $lef_file]
  set layer ""
  set cut_resistance [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set cut_resistance $layer $value
    }
  }
  close $handle
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    if {![dict exists $cut_resistance [$layer getName]]} {
      error "$lef_file gives no resistance for the cut layer [$layer getName]"
    }
    puts [format "cut resistance: %s %.2f ohm a cut, was %.2f" [$layer getName] \
      [dict get $cut_resistance [$layer getName]] [$layer getResistance]]
    $layer setResistance [dict get $cut_resistance [$layer getName]]
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pads
# Signal pads are found through the net of their port, supply pads by kind,
# side and number in their instance name (vdd0 on the west side is
# u_pad_vdd_west0).
proc pad_instance {side entry} {
  set block [ord::get_db_block]
  if {[regexp {^(vdd|vss|iovdd|iovss)(\d+)$} $entry -> kind number]} {
    set letter [string index $side 0]
    set pattern "(^|\[./\])u_pad_${kind}_(${side}|${letter})${number}(\$|\[./\])"
    set found [list]
    foreach inst [$block getInsts] {
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "expected one supply pad $kind $number on the $side side, found [llength $found]"
    }
    return [lindex $found 0]
  }
  set bterm [$block findBTerm $entry]
  if {$bterm eq "NULL"} {
    error "no port $entry"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $entry"
}

# Net on the core side of the pad of a port (p2c of an input, c2p of an output)
proc pad_core_net {port} {
  set inst [pad_instance {} $port]
  foreach pin {p2c c2p} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "the pad of $port has no core connection"
}

# SRAMs
# Keys are tap<engine><number>, fifo_a, fifo_b, bank0 and bank1.
proc sram_key {inst} {
  set name [$inst getName]
  if {[regexp {^u_engine(\d)[./]u_tap_sram(\d)[./]u_macro$} $name -> engine number]} {
    return tap$engine$number
  } elseif {[regexp {^u_fifo_([ab])[./]u_sram[./]u_macro$} $name -> plane]} {
    return fifo_$plane
  } elseif {[regexp {^u_results[./]u_bank(\d)[./]u_macro$} $name -> number]} {
    return bank$number
  }
  error "SRAM $name has no place in the floorplan"
}

proc srams {} {
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
      dict set macros [sram_key $inst] $inst
    }
  }
  if {[dict size $macros] != 12} {
    error "found [dict size $macros] of the 12 SRAMs"
  }
  return $macros
}

# Side of a macro that its signal pins face, as placed
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x1 [expr {min($x1, [$pin xMin])}]
    set y1 [expr {min($y1, [$pin yMin])}]
    set x2 [expr {max($x2, [$pin xMax])}]
    set y2 [expr {max($y2, [$pin yMax])}]
  }
  if {$x2 - $x1 > $y2 - $y1} {
    return [expr {$y1 - [$box yMin] < [$box yMax] - $y2 ? "south" : "north"}]
  }
  return [expr {$x1 - [$box xMin] < [$box xMax] - $x2 ? "west" : "east"}]
}

# Driver of a net behind buffers, delay cells and pairs of inverters, as
# {iterm inversions}; the iterm is NULL where a port drives the net.
proc source_of {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list $driver $inversions]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# Clock tree of a flop or latch, named by the first cell above its clock
# pin that is neither a plain buffer nor a clock gate (a mux or inverter),
# or by the clock port. The branches behind the clock gates are balanced
# with the rest of their tree, so scan chains cross them without a lockup
# latch.
set clock_tree_cache [dict create]
proc clock_tree {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GATE_N]
  }
  set net [$pin getNet]
  if {[dict exists $::clock_tree_cache $net]} {
    return [dict get $::clock_tree_cache $net]
  }
  set start $net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set tree [[lindex [$net getBTerms] 0] getName]
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {![string match sg13g2_buf_* $master]} {
      set tree [$cell getName]
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  dict set ::clock_tree_cache $start $tree
  return $tree
}

# A flop that is named as a synchronizer's first stage, or whose data input
# is tied high (the first flop of a reset synchronizer)
proc is_first_stage {inst} {
  foreach pattern $::scan_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::scan_tie_high_master}]
}

# Cells that repair or stitching added inside an engine region join its
# group, or legalization would push them out of the region.
proc is_scan_excluded {name} {
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Spare cells go by their name prefix.
proc is_spare {inst} {
  return [string match ${::spare_prefix}_* [$inst getName]]
}

proc join_regions {} {
  set block [ord::get_db_block]
  set groups [list]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    lassign [location $inst] x y
    foreach entry $groups {
      lassign $entry x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_regions: $joined cells joined an engine group"
}

# Registers whose D input an SRAM data output drives, directly or behind
# buffers, delay cells and inverters, as a dict of register and SRAM pin
proc sram_read_registers {} {
  set registers [dict create]
  dict for {key sram} [srams] {
    foreach pin [$sram getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set nets [list [$pin getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          set master [[$cell getMaster] getName]
          if {[string match sg13g2_inv_* $master]} {
            lappend nets [[$cell findITerm Y] getNet]
          } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend nets [[$cell findITerm X] getNet]
          } elseif {[[$load getMTerm] getName] eq "D" && [$cell findITerm CLK] ne "NULL"} {
            dict set registers $cell $pin
          }
        }
      }
    }
  }
  return $registers
}

# Register that drives the pad of an output port, behind buffers,
# inverters and the functional input of a scan-out test mux, or NULL
proc port_register {port} {
  set net [pad_core_net $port]
  while {1} {
    set driver [lindex [source_of $net] 0]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      return $cell
    }
    if {![string match sg13g2_mux2_* [[$cell getMaster] getName]]} {
      return NULL
    }
    set net [[$cell findITerm A0] getNet]
  }
}

# Timing scenes after the clock tree
# One scene for each mode and corner, named MODE_CORNER, with the clocks
# propagated. Callers that judge one corner at a time pass a single corner.
proc read_scenes {odb_file modes corners} {
  set ::clock_tree_built 1
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [dict get $::corner_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $odb_file
  foreach mode $modes {
    set_mode $mode
    read_sdc $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_liberty_files $corner]
    }
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Root of the clock tree above a clock pin, through buffers, inverters and
# clock gates, as the domain name that clock_roots gives it
set clock_domain_cache [dict create]
proc clock_domain {iterm} {
  set net [$iterm getNet]
  set start $net
  if {[dict exists $::clock_domain_cache $start]} {
    return [dict get $::clock_domain_cache $start]
  }
  set domain ""
  while {$domain eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    dict for {clock root} $::clock_roots {
      if {$root eq $clock && [string match sg13g2_IOPad* [[$cell getMaster] getName]]} {
        set root [pad_instance {} $clock]
      } else {
        set root [[ord::get_db_block] findInst $root]
      }
      if {$cell eq $root} {
        set domain $clock
      }
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {$domain eq ""} {
      break
    }
  }
  dict set ::clock_domain_cache $start $domain
  return $domain
}
