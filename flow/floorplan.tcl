# Floorplan of bpm_top: outline, pad ring, macros, halos and engine regions

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]

# Netlist and constraints
foreach file $lef_files {
  read_lef $file
}
read_libraries
read_verilog $::env(DESIGN_NETLIST)
link_design $design_top
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Engine membership
# Synthesis names registers by their hierarchy but not always the gates, so
# a gate joins an engine when the cells that share its nets belong to that
# engine and to no other unit. Nets of more than 24 pins (clocks, resets,
# enables) are not followed.
set unit_of [dict create]
set open_cells [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_engine(\d)[./]} $name -> engine]} {
    dict set unit_of $inst engine$engine
  } elseif {[regexp {^u_[a-z0-9_]+[./]} $name]} {
    dict set unit_of $inst other
  } else {
    lappend open_cells $inst
  }
}
set changed 1
while {$changed} {
  set changed 0
  set still_open [list]
  set found [dict create]
  foreach inst $open_cells {
    set units [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach neighbour [$net getITerms] {
        set other [$neighbour getInst]
        if {[dict exists $unit_of $other]} {
          dict set units [dict get $unit_of $other] 1
        }
      }
    }
    if {[dict size $units] == 0} {
      lappend still_open $inst
    } else {
      dict set found $inst [expr {[dict size $units] == 1 ? [dict keys $units] : "other"}]
      set changed 1
    }
  }
  set unit_of [dict merge $unit_of $found]
  set open_cells $still_open
}

# Expected cell area
# Each flop grows to its scan twin, and the clock trees, repair and hold
# cells add layout_growth on top of that.
set db [ord::get_db]
set expected [dict create total 0.0 engine0 0.0 engine1 0.0 engine2 0.0 engine3 0.0]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {![$master isCore]} {
    continue
  }
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
  }
  set area [expr {$layout_growth * [master_area $master]}]
  dict set expected total [expr {[dict get $expected total] + $area}]
  if {[dict exists $unit_of $inst] && [dict get $unit_of $inst] ne "other"} {
    set unit [dict get $unit_of $inst]
    dict set expected $unit [expr {[dict get $expected $unit] + $area}]
  }
}

# Outline
# With die_side auto the core is sized for core_utilization from the
# expected cell area and the macros. The die side is rounded up to whole
# microns, and the core shrinks to whole rows and sites, so the sizes used
# below are read back.
if {$die_side eq "auto"} {
  set core_needed [expr {sqrt(([dict get $expected total] + $macro_area) * 100.0 / $core_utilization)}]
  set die_side [expr {int(ceil($core_needed + 2 * $core_offset))}]
}
set core_top [expr {$die_side - $core_offset}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_offset $core_offset $core_top $core_top]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Tracks
# The cells' pins sit on a 0.48 um grid across and 0.42 um along the rows,
# so every lower layer gets both pitches rather than the alternating ones.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply nets
foreach {net pin kind} {VDD vdd power VSS vss ground IOVDD iovdd power IOVSS iovss ground} {
  add_global_connection -net $net -pin_pattern "^${pin}\$" -$kind
}
global_connect

# Pad ring
make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name pad_corner_site -width 180 -height 180
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
  -corner_site pad_corner_site -offset $pad_ring_offset

set row_start [expr {$pad_ring_offset + 180}]
set row_length [expr {$die_side - 2 * $row_start}]
set placed_pads [list]
dict for {side entries} $pad_sides {
  set pads [lmap entry $entries {pad_instance $side $entry}]
  set pad_total 0
  foreach inst $pads {
    incr pad_total [expr {round([microns [[$inst getMaster] getWidth]])}]
  }
  set slack [expr {$row_length - $pad_total}]
  set gaps [expr {[llength $pads] + 1}]
  if {$slack < $gaps * $io_min_gap} {
    error "floorplan: [llength $pads] pads do not fit the $side side"
  }
  set position $row_start
  set index 0
  foreach inst $pads {
    set gap [expr {($slack * ($index + 1)) / $gaps - ($slack * $index) / $gaps}]
    set position [expr {$position + $gap}]
    place_pad -row IO_[string toupper $side] -location $position [$inst getName]
    set position [expr {$position + round([microns [[$inst getMaster] getWidth]])}]
    lappend placed_pads $inst
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [lsearch -exact $placed_pads $inst] < 0} {
    error "floorplan: pad [$inst getName] has no place in the pad lists"
  }
}

place_corners sg13g2_Corner
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $side {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [lmap inst $placed_pads {$inst getName}]
remove_io_rows

# Macros
set macros [srams]

proc master_size {key} {
  set master [[dict get $::macros $key] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Macros are put on the track grid, so x is rounded to 0.48 um and y to
# 0.42 um from the die origin.
proc put_macro {key x y orientation} {
  set grid_x [expr {0.48 * floor(([microns [$::core xMin]] + $x) / 0.48 + 1e-6)}]
  set grid_y [expr {0.42 * floor(([microns [$::core yMin]] + $y) / 0.42 + 1e-6)}]
  place_macro -macro_name [[dict get $::macros $key] getName] \
    -location [list $grid_x $grid_y] -orientation $orientation -exact
}

# Tap SRAMs
# Each engine lies between its two tap SRAMs, whose pins (on the bottom edge
# of the LEF) face the engine. SRAM 0 sits at the north or south core edge,
# and the two SRAM 1s of a half meet back to back across the middle. Both
# have NWell along that edge, which the kit's NW.b1 wants 1.8 um apart unless
# it is one net, so the south one stands that much lower than the middle.
lassign [master_size tap00] tap_width tap_height
set core_y [microns [$core yMin]]
set half [expr {0.42 * floor(($core_y + $core_height / 2.0) / 0.42) - $core_y}]
set nwell_space 1.8
set south_inner [expr {$half - $nwell_space - $tap_height}]
foreach engine {0 1 2 3} {
  set west [expr {$engine < 2}]
  set north [expr {$engine % 2 == 0}]
  set x [expr {$west ? 0 : $core_width - $tap_width}]
  if {$north} {
    set outer [list [expr {$core_height - $tap_height}] R0 MY]
    set inner [list $half MX R180]
  } else {
    set outer [list 0 MX R180]
    set inner [list $south_inner R0 MY]
  }
  foreach number {0 1} spot [list $outer $inner] {
    lassign $spot y west_orientation east_orientation
    put_macro tap$engine$number $x $y [expr {$west ? $west_orientation : $east_orientation}]
  }
}

# Quadrant space between an engine's two SRAMs and their halos
set quadrant_low [expr {$tap_height + $macro_halo}]
set quadrant_high [expr {$half - $tap_height - $macro_halo}]
set quadrant_height [expr {$quadrant_high - $quadrant_low}]

# FIFO A
# Turned so that its pins face east, centred in engine 0's quadrant at the
# west edge next to the ADC A pads.
lassign [master_size fifo_a] fifo_length fifo_depth
set y [expr {$half + $quadrant_low + ($quadrant_height - $fifo_length) / 2.0}]
put_macro fifo_a 0 $y R90

# Result SRAMs
# Turned at the east edge with their pins facing west, one per east quadrant.
lassign [master_size bank0] bank_length bank_depth
set x [expr {$core_width - $bank_depth}]
put_macro bank0 $x [expr {$half + $quadrant_low + ($quadrant_height - $bank_length) / 2.0}] R270
put_macro bank1 $x [expr {$quadrant_low + ($quadrant_height - $bank_length) / 2.0}] R270

# Engine width
# An engine whose expected area does not fit region_density of the space
# between its SRAMs reaches further into the centre column. The FIFO A and
# result SRAM cut-outs (halo and a strip in front of the pins) are taken off.
set region_height [expr {$half - 2 * $tap_height}]
set cutout_fifo [expr {($fifo_depth + 2 * $macro_halo + $macro_pin_strip) * ($fifo_length + 2 * $macro_halo)}]
set cutout_bank [expr {($bank_depth + 2 * $macro_halo + $macro_pin_strip) * ($bank_length + 2 * $macro_halo)}]
set column_width [expr {$core_width - 2 * $tap_width}]
foreach engine {0 1 2 3} cutout [list $cutout_fifo 0.0 $cutout_bank $cutout_bank] {
  set needed [expr {[dict get $expected engine$engine] / $region_density + $cutout}]
  set extra [expr {max(0.0, $needed / $region_height - $tap_width)}]
  if {2 * $extra > $column_width - $min_column} {
    error "floorplan: engine $engine needs [format %.0f $extra] um of the centre column, the core is too small"
  }
  dict set region_width $engine [expr {$tap_width + $extra}]
}

# FIFO B
# At the foot of the centre column by the ADC B pads, its back to engine 1
# and its pins facing east toward engine 3.
put_macro fifo_b [expr {[dict get $region_width 1] + $macro_halo}] 0 R90

# Halos
set halo [dbu $macro_halo]
dict for {key inst} $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Narrow channels
# A strip narrower than min_channel between two halos, or between a halo and
# the core edge, gets a placement blockage. Cells placed there cannot be
# reached by the router without crossing a macro.
set boxes [list]
dict for {key inst} $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set limit [dbu $min_channel]
set channels [list]
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set strips [list \
    [list [$core xMin] $y1 $x1 $y2 x] [list $x2 $y1 [$core xMax] $y2 x] \
    [list $x1 [$core yMin] $x2 $y1 y] [list $x1 $y2 $x2 [$core yMax] y]]
  foreach other $boxes {
    if {$other eq $box} {
      continue
    }
    lassign $other u1 v1 u2 v2
    if {$v1 < $y2 && $v2 > $y1 && $u1 >= $x2} {
      lappend strips [list $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}] x]
    }
    if {$u1 < $x2 && $u2 > $x1 && $v1 >= $y2} {
      lappend strips [list [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1 y]
    }
  }
  foreach strip $strips {
    lassign $strip s1 t1 s2 t2 axis
    set width [expr {$axis eq "x" ? $s2 - $s1 : $t2 - $t1}]
    if {$width > 0 && $width < $limit} {
      odb::dbBlockage_create $block $s1 $t1 $s2 $t2
      lappend channels $strip
    }
  }
}
puts "floorplan: [llength $channels] narrow channels blocked"

# Engine regions
# Each engine is held to the rectangle between its own two SRAMs, widened
# as above. A turned SRAM in that rectangle is cut out with its halo and a
# strip in front of its pins, where the unit that owns it is placed. The
# regions serve placement only and are removed once it is done, because the
# legalizer keeps every later cell that belongs to no group out of them.
proc subtract_box {boxes cut} {
  lassign $cut c1 d1 c2 d2
  set result [list]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$c1 >= $x2 || $c2 <= $x1 || $d1 >= $y2 || $d2 <= $y1} {
      lappend result $box
      continue
    }
    foreach piece [list \
      [list $x1 $y1 $c1 $y2] [list $c2 $y1 $x2 $y2] \
      [list [expr {max($x1, $c1)}] $y1 [expr {min($x2, $c2)}] $d1] \
      [list [expr {max($x1, $c1)}] $d2 [expr {min($x2, $c2)}] $y2]] {
      lassign $piece p1 q1 p2 q2
      if {$p2 > $p1 && $q2 > $q1} {
        lappend result $piece
      }
    }
  }
  return $result
}

set strip [dbu $macro_pin_strip]
foreach engine {0 1 2 3} {
  set west [expr {$engine < 2}]
  set north [expr {$engine % 2 == 0}]
  set width [dict get $region_width $engine]
  set x1 [expr {$west ? 0 : $core_width - $width}]
  set x2 [expr {$west ? $width : $core_width}]
  set y1 [expr {$north ? $half + $tap_height : $tap_height}]
  set y2 [expr {$north ? $core_height - $tap_height : $south_inner}]
  set boxes [list [list [expr {[$core xMin] + [dbu $x1]}] [expr {[$core yMin] + [dbu $y1]}] \
    [expr {[$core xMin] + [dbu $x2]}] [expr {[$core yMin] + [dbu $y2]}]]]
  foreach key {fifo_a fifo_b bank0 bank1} {
    set box [[dict get $macros $key] getBBox]
    set cut [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    switch [macro_pin_side [dict get $macros $key]] {
      east {lset cut 2 [expr {[lindex $cut 2] + $strip}]}
      west {lset cut 0 [expr {[lindex $cut 0] - $strip}]}
    }
    set boxes [subtract_box $boxes $cut]
  }
  set region [odb::dbRegion_create $block engine$engine]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box x1 y1 x2 y2
    set room [expr {$room + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
  }
  set group [odb::dbGroup_create $region engine$engine]
  dict for {inst unit} $unit_of {
    if {$unit eq "engine$engine"} {
      $group addInst $inst
    }
  }
  puts [format "floorplan: region engine%d is %.0f um wide, holds %d cells, expected %.0f um2 in %.0f um2 (%.1f%%)" \
    $engine [dict get $region_width $engine] [llength [$group getInsts]] [dict get $expected engine$engine] \
    $room [expr {100.0 * [dict get $expected engine$engine] / $room}]]
}

# Report
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "floorplan: die %.2f um, core %.2f x %.2f um, cells %.0f um2 (expected after placement %.0f um2), macros %.0f um2" \
  $die_side $core_width $core_height $cell_area [dict get $expected total] $macro_area]
puts [format "floorplan: utilization %.1f%% now, %.1f%% expected" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ([dict get $expected total] + $macro_area) / ($core_width * $core_height)}]]

write_stage 1_floorplan
write_def $results_dir/1_floorplan.def
