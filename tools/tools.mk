# Tool command lines, included by the top Makefile

# Synthesis
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout stages: $(call LAYOUT_STAGE,script,log name)
LAYOUT_STAGE = laypnr -exit -no_splash -threads $(THREADS) -log $(REPORTS_DIR)/$(2).log $(1)

# Clock trees
# laypnr's tree builder spends skew on setup unless -max_skew bounds it. Trees of buffers
# alone, without inverter pairs, gave the least skew, and the SRAM clock pins can then be
# moved up a tree without an inverter of their own.
export CTS_TOOL_OPTIONS = -max_skew 0.1 -no_inverters

# Testbench in the simulator: $(call SIMULATE,file list,plusargs)
SIMULATE = poppy sim -f $(1) --top $(BENCH_TOP) --threads $(THREADS) --seed 1 +notimingchecks $(2)

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below. Synthesis leaves its inner stages as hints.
EQUIV_DIR = $(shell readlink -f $(BUILD_DIR))/equiv
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

comma := ,

define prove_netlist
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
cp -al "$$(readlink -f $(SYNTH_DIR))/stages" $(1)/in/stages
ln "$$(readlink -f $(2))" $(1)/in/$(TOP).v
printf '%s\n' "input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/$(TOP).v', 'in/ref.v.boxes']" \
	"verilog_design1_top: $(TOP)" \
	"verilog_design2_top: $(TOP)" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: [core_clk, adca_clk, adcb_clk, ring_clk]" \
	"control_rule: off" \
	$(3) \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: 1800" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml
endef

# The synthesized netlist, and the routed one with its scan inputs held off
PROVE_SYNTHESIS = $(call prove_netlist,$(EQUIV_DIR),$(DESIGN_NETLIST),)
PROVE_LAYOUT = $(call prove_netlist,$(EQUIV_DIR)_layout,$(1),"constants: {scan_en: 0$(comma) test_mode: 0}")

# Gate-level netlist in the simulator, cell timing off: $(call SIMULATE_NETLIST,file list,top)
# The netlist carries no time unit of its own.
SIMULATE_NETLIST = poppy sim -f $(1) --top $(2) --threads $(THREADS) --seed 1 -nospecify --timescale 1ns/1ps

# RTL in the simulator from unknown registers: $(call SIMULATE_RTL,file list,top,plusargs)
SIMULATE_RTL = poppy sim -f $(1) --top $(2) --threads 1 --seed 1 --timescale 1ns/1ps +notimingchecks $(3)
