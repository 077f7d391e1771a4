# Scan flop swap, run on the floorplan before the power grid is built

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_stage $results_dir/1_floorplan.odb

set block [ord::get_db_block]

# Scan enable from its pad
set scan_enable [pad_core_net scan_en]

# Flop swap
# Each flop is rebuilt as its scan twin with the same name and nets, and
# stays in its engine group. The scan input is left open for the stitching.
set swapped [dict create]
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $scan_flop_map [$master getName]] || [is_scan_excluded $name]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict incr swapped [$scan_master getName]
  incr area_before [expr {[$master getWidth] * [$master getHeight]}]
  incr area_after [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
}

set dbu [$block getDefUnits]
set flops 0
dict for {master count} $swapped {
  puts "scan_insert: $count x $master"
  incr flops $count
}
puts [format "scan_insert: %d flops, cell area up by %.0f um2" \
  $flops [expr {double($area_after - $area_before) / $dbu / $dbu}]]

write_stage 2_scan
