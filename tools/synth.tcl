# Synthesis of the full chip at the slow corner, run by gatesyn from the root of the repository

set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries
# Standard cells come first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_libs/${sram}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef

# Cell choice
# Pads would otherwise be picked as buffers. The RTL still instantiates pads and clock gates by name.
set_dont_use {sg13g2_IOPad* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Register policy
# Registers keep their names and polarity so that the sign-off equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# Units kept apart for per-unit counts and placement regions
# The clock and reset unit stays flat so that the constraints find its cell pins under one name.
set_keep_hierarchy {adc_capture fifo_reader train_control cancel_engine position_unit result_buffer output_port register_ring register_file}

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design

# Kit cells placed by the RTL
# Clock muxes, clock inverters, clock gates, scan-out muxes with their tie cells, and pads stay as written.
# The scan stitching later replaces each scan-out tie cell by the last flop of its chain.
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*" *]

read_sdc $::env(SDC_FUNC)

# Setup margin for synthesis alone
# Synthesis sizes each stage to its own layout estimate, which reads 0.6 to 1.0 ns more hopeful
# than the placed design, so core_clk gets 1.2 ns more setup uncertainty here. The constraints
# themselves keep the specification's 3%.
set_clock_uncertainty -setup [expr {0.03 * 6.4 + 1.2}] [get_clocks core_clk]

# Forwarded clock
# The forwarded clock reaches its port through the forwarding register and a 16 mA pad into 8 pF,
# the same pad that delays the data. Ideal clocks leave that out and show every output path
# 1.5 ns late, which would relax the whole core_clk group, so the pad and register are added here.
set_clock_latency -source 4.5 [get_clocks out_clk]

# The inner stages guide the equivalence check.
synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/cells_by_module.rpt
write_cell_counts -netlist $out/$top.v -top $top $out/cells.rpt

# Cell count by unit
# Logic cells are every standard cell but buffers and ties, registers included, as the plan counts them.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set kinds {logic registers buffers ties pads macros}
array set count {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    regexp {^[^./]+} $name unit
    if {[string match u_pad_* $unit]} {
        set unit pads
    } elseif {![string match u_* $unit]} {
        set unit top
    }
    regsub {_[0-9]+$} $unit {} unit
    set ref [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $ref]} {
        set kind macros
    } elseif {[string match sg13g2_IOPad* $ref]} {
        set kind pads
    } elseif {[string match sg13g2_tie* $ref]} {
        set kind ties
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } else {
        set kind logic
    }
    foreach key [list $unit total] {
        incr count($key,$kind)
        if {[dict exists $registers $name]} {
            incr count($key,registers)
        }
    }
}
set units [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]]
set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-16s %8s %9s %8s %6s %6s %6s" unit {*}$kinds]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
    set row {}
    foreach kind $kinds {
        lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
    }
    puts $report [format "%-16s %8d %9d %8d %6d %6d %6d" $unit {*}$row]
}
close $report
