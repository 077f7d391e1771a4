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
equiv_libraries = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]
equiv_clocks = [core_clk, adca_clk, adcb_clk, ring_clk]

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
	"liberty_files: $(equiv_libraries)" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: $(equiv_clocks)" \
	"control_rule: off" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: 1800" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml
endef

# The synthesized netlist
PROVE_SYNTHESIS = $(call prove_netlist,$(EQUIV_DIR),$(DESIGN_NETLIST))

# Equivalence of the routed netlist with the synthesized one, scan and test mode held off
# eqcheck reads every pad cell as a box, so a constant on a top input stops at its pad, and the
# scan-out muxes and scan enables behind it stay free. Both netlists therefore get the pads of the
# held inputs as an assign from the pad side to the core side, which is the cell's own function.
pads_as_wires = PORTS="$(1)" perl -0777 -pi -e 'for my $$port (split " ", $$ENV{PORTS}) { \
	my $$count = s{\bsg13g2_IOPadIn\s+\\u_pad_\Q$$port\E\.u_cell\s*\((.*?)\);}{my $$pins = $$1; \
		my ($$core) = $$pins =~ /\.p2c\(\s*(.*?)\s*\)/s; my ($$pad) = $$pins =~ /\.pad\(\s*(.*?)\s*\)/s; \
		"assign $$core = $$pad ;"}gse; \
	die "$$ARGV: no single input pad for $$port\n" unless $$count == 1 }' $(2)

# Against the RTL, with the synthesis stages as hints, the routed netlist ends INCONCLUSIVE
# (exit 2), because the hints stop serving once timing repair has rebuilt the buffer and inverter
# trees. Against the synthesized netlist, which keeps every register name, it takes seconds.
# $(call prove_layout,folder,netlist,exit code wanted)
define prove_layout
rm -rf $(1)
mkdir -p $(1)/in
cp "$$(readlink -f $(DESIGN_NETLIST))" $(1)/in/synthesized.v
cp "$$(readlink -f $(2))" $(1)/in/$(TOP).v
$(call pads_as_wires,scan_en test_mode,$(1)/in/synthesized.v $(1)/in/$(TOP).v)
printf '%s\n' "input_paths: ['in/synthesized.v', 'in/$(TOP).v']" \
	"verilog_design1_top: $(TOP)" \
	"verilog_design2_top: $(TOP)" \
	"liberty_files: $(equiv_libraries)" \
	"mode: replace" \
	"clock: $(equiv_clocks)" \
	"control_rule: off" \
	"constants: {scan_en: 0$(comma) test_mode: 0}" \
	"threads: $(THREADS)" \
	"budget_wall_s: 1800" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(1)/job.yaml
cd $(1) && status=0 && { eqcheck --config job.yaml || status=$$?; } && [ $$status -eq $(3) ]
endef

PROVE_LAYOUT = $(call prove_layout,$(EQUIV_DIR)_layout,$(1),0)
REFUTE_LAYOUT = $(call prove_layout,$(EQUIV_DIR)_layout_bad,$(1),1)

# Gate-level netlist in the simulator, cell timing off: $(call SIMULATE_NETLIST,file list,top)
# The netlist carries no time unit of its own.
SIMULATE_NETLIST = poppy sim -f $(1) --top $(2) --threads $(THREADS) --seed 1 -nospecify --timescale 1ns/1ps

# RTL in the simulator from unknown registers: $(call SIMULATE_RTL,file list,top,plusargs)
SIMULATE_RTL = poppy sim -f $(1) --top $(2) --threads 1 --seed 1 --timescale 1ns/1ps +notimingchecks $(3)

# Liberty read by synthesis, for the read-back of the timing model views: $(call READ_LIBERTY,file)
# The last word prints the line that tells the read finished.
READ_LIBERTY = gatesyn -e "read_liberty $(1)" "puts {liberty read: $(1)}"
