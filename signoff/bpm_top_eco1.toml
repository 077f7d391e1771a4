include = "signoff/bpm_top.limits.toml"
design = "build/eco1/design.json"
patience = 3
related_clocks = [["core_clk", "out_clk_int", "out_clk"]]

[files]
synth = "build/eco1/synth/bpm_top.v"
def = "build/eco1/pnr/11_fill.def"
gds = "build/eco1/pnr/bpm_top.gds"

# Power over the six back-to-back trains of the workload run: from just after the last tap
# write through the ring to 0.5 us after the last word of the last train. The whole run, which
# release 1.0 judges, spends 0.9 of its 1.24 ms loading taps with the chip idle.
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

[[rebuilt]]
committed = "views/1.1/bpm_top.lef"
built = "build/eco1/views/bpm_top.lef"

[[rebuilt]]
committed = "views/1.1/bpm_top_*.lib"
built = "build/eco1/views/bpm_top_*.lib"

# Functional ECO on the routed layout of release 1.0
# The ECO adds the new fan-in cones of the changed registers and their repair buffers (all named
# eco1_*), and removes the cells of the old cones that they leave without a load. Nothing else
# moves or changes size. The goals follow from the patches of eco/ (Design Specification,
# section Functional ECO).
[frozen]
start = "build/pnr/11_fill.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["rebuffer15506", "rebuffer15507", "rebuffer15509", "rebuffer15510", "rebuffer15511", "rebuffer15512", "rebuffer15513", "rebuffer15514", "rebuffer15515", "rebuffer19187", "rebuffer22858", "u_train_control._1630_", "u_train_control._1631_", "u_train_control._1633_", "u_train_control._1634_", "u_train_control._1636_", "u_train_control._1637_", "u_train_control._1638_", "u_train_control._1639_", "u_train_control._1640_", "u_train_control._1641_", "u_train_control._1642_", "u_train_control._1643_", "u_train_control._1644_", "u_train_control._1645_", "u_train_control._1649_", "u_train_control._1650_", "u_train_control._1651_", "u_train_control._1652_", "u_train_control._1653_", "u_train_control._1654_", "u_train_control._1655_", "u_train_control._1656_", "u_train_control._1657_", "u_train_control._1658_", "u_train_control._1659_", "u_train_control._1660_", "u_train_control._1661_", "u_train_control._1662_", "u_train_control._1663_", "u_train_control._1664_", "u_train_control._1667_", "u_train_control._1668_", "u_train_control._1669_", "u_train_control._1670_", "u_train_control._1671_", "u_train_control._1672_", "u_train_control._1673_", "u_train_control._1674_", "u_train_control._1675_", "u_train_control._1676_", "u_train_control._1677_", "u_train_control._1678_", "u_train_control._1679_", "u_train_control._1680_", "u_train_control._1681_", "u_train_control._1682_", "u_train_control._1683_", "u_train_control._1684_", "u_train_control._1685_", "u_train_control._1686_", "u_train_control._1687_", "u_train_control._1688_", "u_train_control._1689_", "u_train_control._1690_", "u_train_control._1691_", "u_train_control._1692_", "u_train_control._1693_", "u_train_control._1694_", "u_train_control._1695_", "u_train_control._1696_", "u_train_control._2106_", "u_train_control._2151_", "u_train_control._2152_", "u_train_control._2234_", "u_train_control._2235_"]
reason = "gates and buffers of the old fan-in cones of the changed train_control registers, which drive nothing after the ECO and are removed"

[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 90

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
