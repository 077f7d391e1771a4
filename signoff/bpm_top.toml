include = "signoff/bpm_top.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["core_clk", "out_clk_int", "out_clk"]]

[files]
synth = "build/synth/bpm_top.v"
def = "build/pnr/11_fill.def"
gds = "build/pnr/bpm_top.gds"

# Power over the six back-to-back trains of the workload run: from just after the last tap
# write through the ring to 0.5 us after the last word of the last train. The whole run spends
# 0.9 of its 1.24 ms loading taps with the chip idle.
[power]
workload = "test=workload +ring_load_ns=100"
from_ns = 1093500
to_ns = 1227500

[[mode]]
name = "func"
sdc = ["constraints/bpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpm_top_shift.sdc"]

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.port]]
name = "ring_out"
modes = ["func"]
load_ff = 8000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 16.0]
load_ff = 8000

[[timing.macro_pin]]
name = ["u_pad_out_data_*.u_cell/pad", "u_pad_out_valid.u_cell/pad", "u_pad_out_clk.u_cell/pad", "u_pad_ring_out.u_cell/pad"]
reason = "Every output pad drives 8 pF on the board, above the 2.1 pF Liberty limit of the 16 mA pad, whose tables reach that load."

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture_a.write_gray", "u_adc_capture_b.write_gray"]
reason = "Gray-coded count of written samples, one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture_a.event_toggle", "u_adc_capture_b.event_toggle"]
reason = "toggle that announces a trigger event"

[[crossing]]
scheme = "qualified"
from = ["u_adc_capture_a.event_index", "u_adc_capture_a.event_count", "u_adc_capture_b.event_index", "u_adc_capture_b.event_count"]
reason = "marked index and event count, held until the next trigger event and read after its toggle"

[[crossing]]
scheme = "synchroniser"
from = ["trig"]
reason = "outside pin, synchronized in each ADC domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_reset_adca.reset_stage2", "u_clock_reset.u_reset_adcb.reset_stage2"]
reason = "reset state of an ADC domain, watched by the train control on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle", "u_regs.response_toggle"]
reason = "toggle handshake of the register ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data", "u_regs.response_data"]
reason = "command and response words, held from one toggle of the handshake to the next"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_regs.soft_reset"]
modes = ["func"]
reason = "pad reset and soft resets, released through the reset synchronizer of each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "Scan flops, chains and lockup latches are added after the floorplan, and the scan-out muxes pass the functional data while test_mode is low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock trees on the scan chains"

[[mutants.keep]]
module = "tap_access"
reason = "The merge of a tap into its 64-bit SRAM word is a variable part-select, which the mutant build's netlist writer turns into a select with a negative start that the simulator reads as zero, so the unmutated design fails there; it is simulated as written."

# Goals of release 2.0
# The die follows from 66% utilization of the routed cells of the first full pass of 2.0, spares
# included (2912 um), and the power over the back-to-back trains from the per-bank analysis of
# release 1.2: 258.2 mW less the 49.3 mW that its gated banks are expected to save, rounded up
# (Design Specification, section Release 2.0).
[[goal]]
figure = "die_area_um2"
max = 8480000

[[goal]]
figure = "power_mw"
max = 210

[[rebuilt]]
committed = "views/bpm_top.lef"
built = "build/views/bpm_top.lef"

[[rebuilt]]
committed = "views/bpm_top_*.lib"
built = "build/views/bpm_top_*.lib"
