# Power grid of bpm_top: core ring fed by the pads, mesh and SRAM straps

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
read_stage $results_dir/2_scan.odb

# Supply connections
foreach {net pattern kind} {
  VDD {^VDD$} power
  VSS {^VSS$} ground
  VDD {^VDD!$} power
  VDD {^VDDARRAY!$} power
  VSS {^VSS!$} ground
  VDD {^vdd$} power
  VSS {^vss$} ground
  IOVDD {^iovdd$} power
  IOVSS {^iovss$} ground
} {
  add_global_connection -net $net -pin_pattern $pattern -$kind
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Upright SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, so Metal5
# stripes cross them. A 10 um pitch puts a VDD stripe over the VDDARRAY!
# pins, which cover only 19 um of the macro height.
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Turned SRAMs
# Turned, the Metal4 pins run east-west and no Metal5 stripe would cross
# them, so TopMetal1 straps reach down to them through via stacks.
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 2.2 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}

pdngen

write_stage 3_pdn
