# Layout settings of bpm_top, read by every stage of the flow

set design_top bpm_top
set platform_dir $::env(PLATFORM_DIR)
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# Libraries
set sram_masters {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
set slow_liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
  lappend slow_liberty_files $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Corners for timing repair and clock reports
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
set corner_names {slow typ fast}
set corner_suffixes {
  slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
  typ  {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
set corner_liberty_files [dict create]
dict for {corner suffixes} $corner_suffixes {
  lassign $suffixes cells pads memories
  set files [list $platform_dir/lib/sg13g2_stdcell_${corner}_$cells.lib $platform_dir/lib/sg13g2_io_${corner}_$pads.lib]
  foreach master $sram_masters {
    lappend files $sram_dir/lib/${master}_${corner}_$memories.lib
  }
  dict set corner_liberty_files $corner $files
}

# Floorplan
# With die_side auto the core is sized from the netlist for core_utilization.
# A number in its place fixes the outline. The core offset is a multiple of
# 30.24 um, so the 3.78 um rows and the 0.48/0.42 um tracks start on one
# grid, and the die side is a whole number of microns, so the pad rows fill
# with I/O fillers. The outline of release 2.0 is fixed at its RTL freeze
# from the routed area of its first full pass, spares included (Design
# Specification, section New outline).
set die_side 2912
set core_utilization 66.0
set core_utilization_max 70.0
set layout_growth 1.08
set macro_halo 20
set min_channel 40
set macro_pin_strip 60
set region_density 0.75
set min_column 300

# Bands at the die edge
# The pad ring offset holds the kit's seal ring (36.4 um), the 25 um that the
# kit recommends between it and a wire-bonded pad opening, and the 70 um bond
# pad. The core offset adds the 180 um IO row, a 5.64 um gap and the core ring
# (Design Specification, section New outline).
set pad_ring_offset 130
set core_offset 332.64

# Core ring
# A ring side carries at most one supply pad's current, 34 mA at the fast
# corner. At 5 um a ring takes 75 mA under the kit's TopMetal1 limit, and the
# two rings may stand 2 um apart, because TM2.bR asks 5 um only beside
# TopMetal2 lines wider than 5 um.
set ring_width 5.0
set ring_spacing 2.0
set ring_core_offset 5.0

# Pads by side, in order from the south-west corner (west and east count
# upward, south and north to the right). Supply pads are named by kind and
# number on their side (vdd0 on the west side is u_pad_vdd_west0).
set adca_low {adca_data[0] adca_data[1] adca_data[2] adca_data[3] adca_data[4] adca_data[5]}
set adca_high {adca_data[6] adca_data[7] adca_data[8] adca_data[9] adca_data[10] adca_data[11]}
set adcb_low {adcb_data[0] adcb_data[1] adcb_data[2] adcb_data[3] adcb_data[4] adcb_data[5]}
set adcb_high {adcb_data[6] adcb_data[7] adcb_data[8] adcb_data[9] adcb_data[10] adcb_data[11]}
set pad_sides [dict create \
  west [concat vss0 vdd0 $adca_low iovss0 adca_clk iovdd0 $adca_high vdd1 vss1] \
  south [concat vss0 vdd0 $adcb_low iovss0 adcb_clk iovdd0 $adcb_high vdd1 vss1] \
  east [list vss0 vdd0 iovss0 iovdd0 \
    {out_data[0]} {out_data[1]} {out_data[2]} {out_data[3]} \
    {out_data[4]} {out_data[5]} {out_data[6]} {out_data[7]} \
    iovss1 out_clk out_valid iovdd1 \
    {out_data[8]} {out_data[9]} {out_data[10]} {out_data[11]} \
    {out_data[12]} {out_data[13]} {out_data[14]} {out_data[15]} \
    vdd1 vss1] \
  north [list vss0 vdd0 test_mode scan_en rst_n trig iovss0 core_clk \
    iovdd0 ring_clk ring_in ring_frame ring_out vdd1 vss1]]
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set io_min_gap 1

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set power_layers {TopMetal1 TopMetal2}
# Global routing keeps part of each layer free for the detailed router,
# most on the crowded Metal2 and Metal3. These leave no overflow. With 0.35,
# 0.3, 0.1 and 0.1 one track overflowed, and with 0.65, 0.5, 0.15 and 0.15
# 294, on Metal2 where vertical wires pass the east ends of the west SRAM
# stack.
set routing_adjustments {Metal2 0.25 Metal3 0.2 Metal4 0.05 Metal5 0.05}

# Antennas
# Repair keeps the antenna ratios this far (percent) under the kit's limits,
# so that detailed routes longer than the global ones still pass.
set antenna_cell sg13g2_antennanp
set antenna_pin A
set antenna_margin 30

# Setup repair on the extracted routes
# The estimates of the earlier stages take the platform's nominal layer RC at
# every corner, while sign-off times the slow corner with 1.12 times the
# capacitance of the kit's nominal extraction rules. After detailed routing,
# the paths under route_setup_margin of setup slack at that capacitance are
# sized and their nets routed again. The margin covers the new routes of those
# nets.
set rcx_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set route_slow_capacitance 1.12
set route_setup_margin 0.1
# The spread of each clock's sinks, SRAM pins included, that the same step
# keeps under the 0.6 ns skew limit, with room for the new routes.
set route_clock_skew 0.55

# Filler cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_chain_count 16
set scan_balance 0.10
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_lockup_master sg13g2_dllrq_1
set scan_tie_high_master sg13g2_tiehi
set scan_first_stage_patterns {*sync_stage1* *reset_stage1*}
# The forwarding register drives the out_clk pad. A scan wire on its output
# would load the forwarded clock, so it keeps its plain flop.
set scan_exclude_patterns {u_clock_reset.fwd_q*}
# Tree of the output registers, which chains enter from a core_clk tree only
set scan_out_clk_tree {*u_out_clk_mux*}

# Placement
set place_density 0.72

# SRAM read registers are fixed within read_register_reach (um) of their
# pins. It covers the halo and the few rows in front of it that the
# registers of one SRAM fill.
set read_register_reach 40

# Spare cells
# Spare groups for metal-only changes stand on a square grid over the
# engine regions and the centre column, and are named
# spare_<group>_<cell>. Their flops hang on the core_clk tree, and every
# other input is tied, the resets high and the rest low. A tie cell drives
# at most spare_tie_fanout pins, the sign-off fanout limit on IHP. Grid
# points within spare_clearance of a macro halo are left out.
set spare_prefix spare
set spare_pitch 180
set spare_clearance 10
set spare_cells {
  flop0 sg13g2_sdfrbpq_1
  flop1 sg13g2_sdfrbpq_1
  nand  sg13g2_nand2_1
  nor   sg13g2_nor2_1
  inv0  sg13g2_inv_2
  inv1  sg13g2_inv_2
  mux   sg13g2_mux2_1
  aoi   sg13g2_a21oi_1
  buf   sg13g2_buf_1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_pins {RESET_B}
set spare_tie_fanout 8

# Clock trees
# Each tree starts at its clock port or at the test clock mux in front of it.
set clock_roots {
  core_clk    core_clk
  adca_clk    u_clock_reset.u_adca_clk_mux.u_mux
  adcb_clk    u_clock_reset.u_adcb_clk_mux.u_mux
  ring_clk    u_clock_reset.u_ring_clk_mux.u_mux
  out_clk_int u_clock_reset.u_out_clk_mux.u_mux
}
set clock_fanout_limit 8
# Estimated delay of a clock wire per mm, for the taps of the test clocks
set test_clock_wire_delay 0.15
# A leaf cluster wider than this tends to straddle an SRAM, and its net is
# then routed round the macro. Unbounded, such nets overflowed global
# routing at the west core edge.
set clock_cluster_diameter 150
set clock_skew_limit 0.6
set clock_insertion_limit 3.5
# SRAM clock pins are tapped this far (ns, slow corner) ahead of the
# registers around them, within sram_clock_lead_range. The core_clk skew
# limit counts the SRAM pins too: with a lead of 0.3 ns on top of a 0.3 ns
# spread of the registers, the slow corner's skew stood 6 to 62 ps under it.
set sram_clock_lead 0.25
set sram_clock_lead_range {0.2 0.4}
# Pins further than this from sram_clock_lead are tapped again by trial.
set sram_clock_lead_tolerance 0.05

# Timing repair
# Setup is repaired with a small margin for the wires still to come. Hold
# keeps 100 ps everywhere, because the placement estimate read 80 ps more
# optimistic than global routing on scan shift paths, and 100 ps more into
# the SRAMs.
set setup_margin 0.05
set hold_margin 0.1
set sram_hold_margin 0.1
# Electrical repair keeps this share (percent) of each load limit in hand.
# A repair buffer (sg13g2_buf_1, 0.3 pF limit) held 0.27 pF by the placement
# estimate and 0.31 pF by global routing, but 0.41 pF once extracted, where
# the sign-off timer extrapolates its tables to a 2.56 ns slew.
set cap_margin 30
# Hold repair names its buffers hold<number>. Their area must stay under
# this share of the standard-cell area.
set hold_buffer_pattern {^hold\d+$}
set hold_buffer_budget 0.02

# Power recovery
# After global routing, cells on paths with setup slack to spare at the slow
# corner are sized down until each clock keeps recover_margin of its period
# (0.32 ns on core_clk, 2 ns on the 40 ns shift clock). A single margin of
# 0.32 ns given to the repair let shift paths fall to 1.07 ns, so the share
# goes on top of the setup uncertainty of the constraints, which is
# setup_uncertainty of the period for every clock of both modes.
set recover_margin 0.05
set setup_uncertainty 0.03
