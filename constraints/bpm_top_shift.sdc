# Scan shift mode

# Mode pins
# Test mode makes every clock mux select the core_clk pad and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The reset pad is held inactive during shift, so no register is cleared by shifted data.
set_case_analysis 1 [get_ports rst_n]

# Shift clock
create_clock -name core_clk -period 40 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board
set_input_transition 0.5 [all_inputs]
set_load 8.0 [get_ports {out_data[*] out_valid out_clk ring_out}]

# Chain inputs and other inputs
# The tester drives every input 2 to 16 ns after the rising edge of the shift clock. Only the chain
# inputs (adca_data and adcb_data[3:0]) reach a timed register while the enable is high.
set tester_inputs [get_ports {adca_data[*] adcb_data[*] ring_in ring_frame trig}]
set_input_delay -clock core_clk -max 16 $tester_inputs
set_input_delay -clock core_clk -min 2 $tester_inputs

# Chain outputs and other outputs
# The tester samples these outputs 16 ns before the next rising edge and needs no hold time.
set_output_delay -clock core_clk -max 16 [get_ports {out_data[*] out_valid ring_out}]
set_output_delay -clock core_clk -min 0 [get_ports {out_data[*] out_valid ring_out}]

# Forwarded clock output
# In shift, out_clk is fwd_q, which takes the scan bit held in div_q on the falling edge of the
# shift clock, half a period after the chain outputs change. No receiver samples the chain
# outputs against it. The tester must strobe it 16 ns before the next falling edge, which gives
# it the budget of the other outputs, counted from the edge that launches it.
set_output_delay -clock core_clk -clock_fall -max 16 [get_ports out_clk]
set_output_delay -clock core_clk -clock_fall -min 0 [get_ports out_clk]
