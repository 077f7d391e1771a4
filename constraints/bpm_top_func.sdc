# Functional mode

# Mode pins
# Test mode is off in functional operation, so every clock mux passes its own tree's source.
set_case_analysis 0 [get_ports test_mode]
# Scan paths are timed in the shift mode alone, and the enable is held low here as in operation.
set_case_analysis 0 [get_ports scan_en]

# Test clock inputs
# The case analysis above deselects the core_clk input of each clock mux, but the timer's clock
# search still carries core_clk through it onto the ADC, ring and output registers.
set_disable_timing -from A1 -to X [get_cells {u_clock_reset.u_adca_clk_mux.u_mux u_clock_reset.u_adcb_clk_mux.u_mux u_clock_reset.u_ring_clk_mux.u_mux u_clock_reset.u_out_clk_mux.u_mux}]

# Core clock
create_clock -name core_clk -period 6.4 [get_ports core_clk]

# Output clocks
# out_clk_int is core_clk gated on every other cycle, high for one core half period in four, and
# is defined on the clock mux that roots the output tree.
create_generated_clock -name out_clk_int -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_out_clk_mux.u_mux/X]
# The forwarding register loads the divider on the falling edge of core_clk, so the forwarded
# clock rises on edge 4 of core_clk, half a core period before out_clk_int rises on edge 5.
create_generated_clock -name out_clk -source [get_ports core_clk] -edges {4 6 8} \
    [get_ports out_clk]

# ADC clocks
create_clock -name adca_clk -period 20 [get_ports adca_clk]
create_clock -name adcb_clk -period 20 [get_ports adcb_clk]

# Ring clock
create_clock -name ring_clk -period 100 [get_ports ring_clk]

# Uncertainty and derates
foreach {clock period} {core_clk 6.4 out_clk_int 12.8 out_clk 12.8 adca_clk 20 adcb_clk 20 ring_clk 100} {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board
set_input_transition 0.5 [all_inputs]
set_load 8.0 [get_ports {out_data[*] out_valid out_clk ring_out}]

# ADC data, double data rate
# Each pin changes 1.0 to 4.5 ns after either edge of its ADC clock.
foreach adc {adca adcb} {
    set data [get_ports ${adc}_data[*]]
    set_input_delay -clock ${adc}_clk -max 4.5 $data
    set_input_delay -clock ${adc}_clk -min 1.0 $data
    set_input_delay -clock ${adc}_clk -clock_fall -max 4.5 -add_delay $data
    set_input_delay -clock ${adc}_clk -clock_fall -min 1.0 -add_delay $data
}

# Output bus
# The receiver samples on out_clk at its pins with 3.0 ns setup and 1.0 ns hold. The output soft
# reset clears the bus registers through their data inputs, so these bounds hold for it too.
set_output_delay -clock out_clk -max 5.8 [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -min -1.0 [get_ports {out_data[*] out_valid}]

# Register ring
set_input_delay -clock ring_clk 45 [get_ports {ring_in ring_frame}]
set_output_delay -clock ring_clk 40 [get_ports ring_out]

# Asynchronous inputs
# The reset and the trigger meet their synchronizers at any time. A bound of one core period
# keeps the pad-to-synchronizer wires short, and hold is not checked on them.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_n trig}]
set_false_path -hold -from [get_ports {rst_n trig}]

# Clock domain crossings
# Each crossing ends in a synchronizer or in data qualified by one, so it is bounded to one core
# period instead of being timed between unrelated clocks, and hold is not checked.
# The Gray write pointer, the trigger address with its toggle and the reset state cross from
# each ADC domain to core_clk.
# The register requests and their responses cross both ways between ring_clk and core_clk.
# The soft resets of the ADC domains start in the register file on core_clk.
foreach {from to} {adca_clk core_clk adcb_clk core_clk core_clk adca_clk core_clk adcb_clk ring_clk core_clk core_clk ring_clk} {
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
