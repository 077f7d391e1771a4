# Fatsia-BPM build from RTL to the placed design

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := bpm_top
LANES ?= 3
THREADS ?= 8

# Releases
# Main holds release 2.0. Every earlier release is built from its own commit with its own make:
# make RELEASE=1.1 fill extracts the commit of 1.1 into build/release-1.1 and runs the make of
# that commit there with the selector that builds 1.1 (its ECO=1), so that a release never
# builds another one's layout under its name.
RELEASE ?=
RELEASES := 1.0 1.1 1.2
RELEASE_COMMIT_1.0 := ccc695b
RELEASE_COMMIT_1.1 := c60d951
RELEASE_COMMIT_1.2 := 47518f3
RELEASE_SELECTOR_1.0 :=
RELEASE_SELECTOR_1.1 := ECO=1
RELEASE_SELECTOR_1.2 := ECO=2

ifneq ($(RELEASE),)
ifeq ($(RELEASE_COMMIT_$(RELEASE)),)
$(error no release $(RELEASE), the releases are $(RELEASES) and main)
endif
RELEASE_TREE := build/release-$(RELEASE)
release_goals := $(or $(MAKECMDGOALS),all)

.PHONY: $(release_goals) release-tree
$(firstword $(release_goals)): release-tree
	$(MAKE) -C $(RELEASE_TREE) RELEASE= $(RELEASE_SELECTOR_$(RELEASE)) $(release_goals)

$(filter-out $(firstword $(release_goals)),$(release_goals)): $(firstword $(release_goals))
	@:

# The tree is extracted once, and again only for another commit.
release-tree:
	@git cat-file -e $(RELEASE_COMMIT_$(RELEASE))^{commit} 2>/dev/null || \
		{ echo "FAIL release $(RELEASE) needs commit $(RELEASE_COMMIT_$(RELEASE)), which this clone lacks"; exit 1; }
	@commit=$$(git rev-parse $(RELEASE_COMMIT_$(RELEASE))^{commit}); \
	if [ "$$(cat $(RELEASE_TREE)/.release_commit 2>/dev/null)" != "$$commit" ]; then \
		rm -rf $(RELEASE_TREE); \
		mkdir -p $(RELEASE_TREE); \
		git archive $$commit | tar -x -C $(RELEASE_TREE); \
		echo $$commit > $(RELEASE_TREE)/.release_commit; \
	fi
	@echo "release $(RELEASE) at $(RELEASE_COMMIT_$(RELEASE)) in $(RELEASE_TREE)"

else
BUILD_DIR := build
PYTHON_EXE ?= python3
SYNTH_DIR := $(BUILD_DIR)/synth
RESULTS_DIR := $(BUILD_DIR)/pnr
REPORTS_DIR := $(BUILD_DIR)/reports
SUMS_DIR := $(BUILD_DIR)/sums
SIGNOFF_DIR := $(BUILD_DIR)/signoff

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
DESIGN_NETLIST := $(SYNTH_DIR)/$(TOP).v
SIGNOFF_CONFIG := signoff/$(TOP).toml

design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d$(1)))')
RTL_FILES := $(call design_field,["files"])
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(call design_field,["bench"]["files"])
DESIGN_JSON := design.json
BENCH_LIBRARY := tb

export TOP LANES THREADS PLATFORM_DIR SDC_FUNC SDC_SHIFT DESIGN_NETLIST RESULTS_DIR REPORTS_DIR SYNTH_DIR RTL_FILES

include tools/tools.mk

.PHONY: all synth floorplan place early check check-bad cts repair groute clock-report hold-report \
	clock-report-bad hold-report-bad picture equiv equiv-layout equiv-layout-bad bench test clean FORCE

all: place

# Content sums
# A stage is redone when the sum over its inputs and settings changes, so a file that was only
# touched, or a step that wrote the same bytes again, leaves the stages after it alone. Each
# make writes its own temporary file, because CI runs two makes that read the same sums.
.SECONDEXPANSION:
$(SUMS_DIR)/%.sum: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "$($*_settings)"; sha256sum $($*_inputs); } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Synthesis
synth_inputs = design.json $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
synth_settings = LANES=$(LANES)

synth: $(DESIGN_NETLIST)

$(DESIGN_NETLIST): $(SUMS_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

# Floorplan, scan flops and power grid
flow_common = flow/settings.tcl flow/queries.tcl
floorplan_inputs = $(DESIGN_NETLIST) $(SDC_FUNC) flow/floorplan.tcl $(flow_common)
scan_inputs = $(RESULTS_DIR)/1_floorplan.odb $(SDC_FUNC) flow/scan_insert.tcl $(flow_common)
pdn_inputs = $(RESULTS_DIR)/2_scan.odb $(SDC_FUNC) flow/pdn.tcl $(flow_common)

floorplan: $(RESULTS_DIR)/3_pdn.odb

$(RESULTS_DIR)/1_floorplan.odb: $(SUMS_DIR)/floorplan.sum
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR)
	$(call LAYOUT_STAGE,flow/floorplan.tcl,1_floorplan)

$(RESULTS_DIR)/2_scan.odb: $(SUMS_DIR)/scan.sum
	$(call LAYOUT_STAGE,flow/scan_insert.tcl,2_scan)

$(RESULTS_DIR)/3_pdn.odb: $(SUMS_DIR)/pdn.sum
	$(call LAYOUT_STAGE,flow/pdn.tcl,3_pdn)

# Placement with chain stitching
place_inputs = $(RESULTS_DIR)/3_pdn.odb $(SDC_FUNC) flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(flow_common)

place: $(RESULTS_DIR)/6_placed.def

$(RESULTS_DIR)/6_placed.def: $(SUMS_DIR)/place.sum
	$(call LAYOUT_STAGE,flow/place.tcl,6_placed)

# Clock trees, timing repair and global routing
cts_inputs = $(RESULTS_DIR)/6_placed.def $(SDC_FUNC) flow/cts.tcl $(flow_common)
cts_settings = $(CTS_TOOL_OPTIONS)
repair_inputs = $(RESULTS_DIR)/7_cts.odb $(SDC_FUNC) $(SDC_SHIFT) flow/repair.tcl $(flow_common)
groute_inputs = $(RESULTS_DIR)/8_repair.odb $(SDC_FUNC) $(SDC_SHIFT) flow/global_route.tcl $(flow_common)

cts: $(RESULTS_DIR)/7_cts.odb
repair: $(RESULTS_DIR)/8_repair.odb
groute: $(RESULTS_DIR)/9_groute.odb

$(RESULTS_DIR)/7_cts.odb: $(SUMS_DIR)/cts.sum
	$(call LAYOUT_STAGE,flow/cts.tcl,7_cts)

$(RESULTS_DIR)/8_repair.odb: $(SUMS_DIR)/repair.sum
	$(call LAYOUT_STAGE,flow/repair.tcl,8_repair)

$(RESULTS_DIR)/9_groute.odb: $(SUMS_DIR)/groute.sum
	$(call LAYOUT_STAGE,flow/global_route.tcl,9_groute)

# Detailed routing
# The routed design is extracted as sign-off extracts it, in OpenROAD from the DEF, and the
# paths under the setup margin are sized and their nets routed again. The last stage writes
# its database before it counts router violations, unrouted nets and antenna violations, and
# the target fails unless all three are 0.
route_inputs = $(RESULTS_DIR)/9_groute.odb $(SDC_FUNC) $(SDC_SHIFT) flow/detail_route.tcl $(flow_common)
route_extract_inputs = $(RESULTS_DIR)/10_routed.def flow/route_extract.tcl $(flow_common)
route_repair_inputs = $(RESULTS_DIR)/10_routed.odb $(RESULTS_DIR)/10_routed.spef $(SDC_FUNC) $(SDC_SHIFT) \
	flow/route_repair.tcl $(flow_common)

.PHONY: route
route: $(RESULTS_DIR)/10_route.odb
	@awk '{ print } $$2 != "0" { failed = 1 } END { exit failed || NR != 3 }' $(REPORTS_DIR)/10_route_summary.txt

$(RESULTS_DIR)/10_routed.odb $(RESULTS_DIR)/10_routed.def &: $(SUMS_DIR)/route.sum
	$(call LAYOUT_STAGE,flow/detail_route.tcl,10_routed)

$(RESULTS_DIR)/10_routed.spef: $(SUMS_DIR)/route_extract.sum
	$(OPENROAD) flow/route_extract.tcl > $(REPORTS_DIR)/10_routed_extract.log 2>&1 || \
		{ tail -n 20 $(REPORTS_DIR)/10_routed_extract.log; exit 1; }

$(RESULTS_DIR)/10_route.odb: $(SUMS_DIR)/route_repair.sum
	$(call LAYOUT_STAGE,flow/route_repair.tcl,10_route)

# Filler cells
fill_inputs = $(RESULTS_DIR)/10_route.odb flow/fill.tcl $(flow_common)

.PHONY: fill
fill: $(RESULTS_DIR)/11_fill.def

$(RESULTS_DIR)/11_fill.def $(RESULTS_DIR)/11_fill.odb &: $(SUMS_DIR)/fill.sum
	$(call LAYOUT_STAGE,flow/fill.tcl,11_fill)

# GDS
# The DEF is streamed with the kit's cell, pad and SRAM layouts, the kit's seal ring is
# drawn in the margin at the die edge outside the bond pads, and Activ, GatPoly and metal
# fill are added last.
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(sram).lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
	$(foreach sram,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(sram).gds)
gds_inputs = $(RESULTS_DIR)/11_fill.def scripts/merge_gds.py scripts/fill_gds.py
gds_settings = $(GDS_LEFS) $(GDS_CELLS)

.PHONY: gds
gds: $(RESULTS_DIR)/$(TOP).gds

$(RESULTS_DIR)/$(TOP).gds: $(SUMS_DIR)/gds.sum
	$(PYTHON_EXE) scripts/merge_gds.py --def $(RESULTS_DIR)/11_fill.def $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --cells ,$(GDS_CELLS)) --map $(PLATFORM_DIR)/sg13g2.map --out $(RESULTS_DIR)/$(TOP)_merged.gds \
		| tee $(REPORTS_DIR)/gds.log
	die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1/p' $(RESULTS_DIR)/11_fill.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd width=$$((die / 1000)) -rd height=$$((die / 1000)) -rd input=$(RESULTS_DIR)/$(TOP)_merged.gds \
		-rd output=$(RESULTS_DIR)/$(TOP)_sealed.gds | tee -a $(REPORTS_DIR)/gds.log
	$(PYTHON_EXE) scripts/fill_gds.py $(RESULTS_DIR)/$(TOP)_sealed.gds --out $@ --macros $(SRAM_MASTERS) \
		--threads $(THREADS) | tee -a $(REPORTS_DIR)/gds.log
	rm $(RESULTS_DIR)/$(TOP)_merged.gds $(RESULTS_DIR)/$(TOP)_sealed.gds

# TopMetal2 spacing of wide lines (kit rule TM2.bR), which must also be seen to fail on
# a GDS with two pairs of lines that break it.
.PHONY: tm2-check tm2-check-bad
tm2-check: $(RESULTS_DIR)/$(TOP).gds
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $< --top $(TOP) --threads $(THREADS) \
		--report $(REPORTS_DIR)/tm2_spacing.txt

tm2-check-bad:
	@mkdir -p $(BUILD_DIR)/tm2
	$(PYTHON_EXE) tests/cases/tm2_close_straps.py --out $(BUILD_DIR)/tm2/close_straps.gds
	! $(PYTHON_EXE) scripts/check_tm2_spacing.py $(BUILD_DIR)/tm2/close_straps.gds \
		--report $(BUILD_DIR)/tm2/close_straps.txt
	[ "$$(wc -l < $(BUILD_DIR)/tm2/close_straps.txt)" = 2 ]

# Clock and hold-buffer reports on the repaired design
# Each corner is read in a session of its own, because a generated clock
# takes its latency from every corner that is loaded. Every run is made
# before the target fails.
CORNERS := slow typ fast

CLOCK_DB ?= $(RESULTS_DIR)/8_repair.odb
HOLD_DB ?= $(RESULTS_DIR)/8_repair.odb

clock-report: $(CLOCK_DB)
	@failed=0; \
	for mode in func shift; do \
		for corner in $(CORNERS); do \
			if CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(call LAYOUT_STAGE,scripts/clock_report.tcl,clock_$${mode}_$${corner}) > /dev/null; then \
				echo "PASS clock report $$mode $$corner"; \
			else \
				echo "FAIL clock report $$mode $$corner, see $(REPORTS_DIR)/clock_$${mode}_$${corner}.log"; \
				failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	[ $$failed -eq 0 ]

hold-report: $(HOLD_DB)
	@failed=0; \
	for corner in $(CORNERS); do \
		if HOLD_CORNER=$$corner $(call LAYOUT_STAGE,scripts/hold_report.tcl,hold_$${corner}) > /dev/null; then \
			echo "PASS hold report $$corner"; \
		else \
			echo "FAIL hold report $$corner, see $(REPORTS_DIR)/hold_$${corner}.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# Both reports must also be seen to fail, on a 0.05 ns skew limit and on a hold-buffer budget
# of 0.01%. A crash does not count as a failure here.
clock-report-bad: $(CLOCK_DB)
	! CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SETTINGS=tests/cases/tight_clock_skew.tcl \
		$(call LAYOUT_STAGE,scripts/clock_report.tcl,clock_bad_skew)
	grep -q '^FAIL .* skew' $(REPORTS_DIR)/clock_bad_skew.log

hold-report-bad: $(HOLD_DB)
	! HOLD_CORNER=slow HOLD_SETTINGS=tests/cases/tiny_hold_budget.tcl \
		$(call LAYOUT_STAGE,scripts/hold_report.tcl,hold_bad_budget)
	grep -q '^FAIL hold buffers' $(REPORTS_DIR)/hold_bad_budget.log

# Cells and area by kind, on the routed database unless CELL_DB names another
.PHONY: cell-report
CELL_DB ?= $(RESULTS_DIR)/10_route.odb

cell-report: $(CELL_DB) scripts/cell_report.tcl
	CELL_DB=$(CELL_DB) $(call LAYOUT_STAGE,scripts/cell_report.tcl,cells)
	sed -n '/^cell_report:/,$$p' $(REPORTS_DIR)/cells.log

# Endpoints under each timing exception, per mode, on the routed database
.PHONY: exception-report
exception-report: $(RESULTS_DIR)/10_route.odb scripts/exception_report.tcl
	$(call LAYOUT_STAGE,scripts/exception_report.tcl,exceptions)
	grep -E '^(mode|func|shift) ' $(REPORTS_DIR)/exceptions.log

# Spare cells by type and place on the routed database, with their share of the cell area
.PHONY: spare-report
spare-report: $(REPORTS_DIR)/spares.txt

# The integration notes list the spares by type and place from the same report.
doc/spares.rst: $(REPORTS_DIR)/spares.txt scripts/spare_table.py
	python3 scripts/spare_table.py $< --out $@

$(REPORTS_DIR)/spares.txt: $(RESULTS_DIR)/10_route.odb scripts/spare_report.tcl $(flow_common)
	SPARE_DB=$< SPARE_REPORT=$@ $(call LAYOUT_STAGE,scripts/spare_report.tcl,spare_report)

# Checks on the placed design
early: $(RESULTS_DIR)/6_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_DIR)/early

CHECK_DB ?= $(RESULTS_DIR)/6_placed.odb

check: $(CHECK_DB)
	$(call LAYOUT_STAGE,scripts/check_floorplan.tcl,check_floorplan)

# The check must also be seen to fail, once on a turned FIFO macro, once on chains that end on
# an inverted clock without their lockup latch (or, where no chain ends so, on a chain that
# changes tree without its latch), and once on settings that allow signals on the top metals. A
# crash does not count as a failure here.
check-bad: $(RESULTS_DIR)/6_placed.def
	$(call LAYOUT_STAGE,tests/cases/bad_macro_rotation.tcl,bad_macro_rotation)
	! CHECK_DB=$(RESULTS_DIR)/bad_macro_rotation.odb $(call LAYOUT_STAGE,scripts/check_floorplan.tcl,check_bad_macro)
	grep -q '^FAIL' $(REPORTS_DIR)/check_bad_macro.log
	$(call LAYOUT_STAGE,tests/cases/drop_end_lockup.tcl,drop_end_lockup)
	! CHECK_DB=$(RESULTS_DIR)/bad_end_lockup.odb $(call LAYOUT_STAGE,scripts/check_floorplan.tcl,check_bad_end_lockup)
	grep -Eq '^FAIL scan_(chains .*without a lockup latch|lockups +[1-9][0-9]* tree changes without)' $(REPORTS_DIR)/check_bad_end_lockup.log
	! CHECK_SETTINGS=tests/cases/bad_settings.tcl $(call LAYOUT_STAGE,scripts/check_floorplan.tcl,check_bad_settings)
	grep -q '^FAIL' $(REPORTS_DIR)/check_bad_settings.log

# Pad table
# The bond-pad tables of the integration notes are written from the routed DEF, in the pad order of
# the floorplan settings. The generator fails on any pad of those lists that the DEF lacks, and must
# be seen to: it passes on a copy of the DEF cut down to its pad ring and fails on the same copy
# without the trig pad.
PAD_TABLE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
pad_table = python3 scripts/pad_table.py --def $(1) --settings flow/settings.tcl $(addprefix --lef ,$(PAD_TABLE_LEFS)) \
	--out $(2)
PAD_TABLE_DIR := $(BUILD_DIR)/pad_table

.PHONY: pad-table pad-table-bad
pad-table: doc/pads.rst

doc/pads.rst: $(RESULTS_DIR)/11_fill.def scripts/pad_table.py flow/settings.tcl
	$(call pad_table,$<,$@)

# The committed table must equal one written from the current layout.
.PHONY: pad-table-check
pad-table-check: $(RESULTS_DIR)/11_fill.def scripts/pad_table.py flow/settings.tcl
	@mkdir -p $(PAD_TABLE_DIR)
	$(call pad_table,$<,$(PAD_TABLE_DIR)/pads.rst)
	diff doc/pads.rst $(PAD_TABLE_DIR)/pads.rst

pad-table-bad: $(RESULTS_DIR)/11_fill.def scripts/pad_table.py tests/cases/drop_pad.py
	python3 tests/cases/drop_pad.py --def $< --out $(PAD_TABLE_DIR)/ring.def
	python3 tests/cases/drop_pad.py --def $< --drop u_pad_trig.u_cell --out $(PAD_TABLE_DIR)/no_trig.def
	$(call pad_table,$(PAD_TABLE_DIR)/ring.def,$(PAD_TABLE_DIR)/ring.rst)
	! $(call pad_table,$(PAD_TABLE_DIR)/no_trig.def,$(PAD_TABLE_DIR)/no_trig.rst) 2> $(PAD_TABLE_DIR)/no_trig.log
	grep -q '^FAIL pad trig on the north side: 1 ports and 0 bond pads' $(PAD_TABLE_DIR)/no_trig.log
	[ ! -e $(PAD_TABLE_DIR)/no_trig.rst ]

# Gate-level netlist
# NETLIST_DB names the database, the placed one unless a later stage is given.
.PHONY: netlist scan-flush scan-flush-bad
NETLIST_DB ?= $(RESULTS_DIR)/6_placed.odb
GATE_NETLIST = $(basename $(NETLIST_DB)).v

netlist: $(GATE_NETLIST)

$(RESULTS_DIR)/6_placed.odb $(REPORTS_DIR)/scan_chains.txt: $(RESULTS_DIR)/6_placed.def

$(RESULTS_DIR)/%.v: $(RESULTS_DIR)/%.odb flow/write_netlist.tcl $(flow_common)
	NETLIST_DB=$< $(call LAYOUT_STAGE,flow/write_netlist.tcl,write_netlist_$*)

# Scan flush
# All 16 chains shift in shift mode at once, and each scan output must repeat its input after the
# delay worked out from the chain report. A run passes when its last line is SCAN FLUSH PASS.
SCAN_CHAINS ?= $(REPORTS_DIR)/scan_chains.txt
SCAN_FLUSH_DIR ?= $(REPORTS_DIR)/scan_flush

define scan_flush_run
mkdir -p $(2)
python3 scripts/scan_flush.py --netlist $(1) --chains $(SCAN_CHAINS) --out $(2)
printf -- '-v %s\n' $(KIT_MODELS) > $(2)/files.f
printf '%s\n' $(1) $(2)/scan_flush_tb.sv >> $(2)/files.f
$(call SIMULATE_NETLIST,$(2)/files.f,scan_flush_tb) > $(2)/scan_flush.log 2>&1 || true
sed -n '/^chain /,$$p' $(2)/scan_flush.log
endef

scan-flush: $(GATE_NETLIST) $(SCAN_CHAINS) scripts/scan_flush.py
	$(call scan_flush_run,$(GATE_NETLIST),$(SCAN_FLUSH_DIR))
	[ "$$(tail -n 1 $(SCAN_FLUSH_DIR)/scan_flush.log)" = "SCAN FLUSH PASS" ]

# The flush must also be seen to fail, on a netlist in which two neighbouring flops of chain 5
# have their scan inputs swapped. That chain is one flop short, and the others still pass.
scan-flush-bad: $(GATE_NETLIST) $(SCAN_CHAINS) scripts/scan_flush.py tests/cases/swap_scan_inputs.py
	python3 tests/cases/swap_scan_inputs.py --netlist $(GATE_NETLIST) --chains $(SCAN_CHAINS) --chain 5 \
		--out $(SCAN_FLUSH_DIR)/bad/swapped.v
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/bad/swapped.v,$(SCAN_FLUSH_DIR)/bad)
	[ "$$(tail -n 1 $(SCAN_FLUSH_DIR)/bad/scan_flush.log)" = "SCAN FLUSH FAIL" ]
	[ "$$(grep -c '^ *[0-9].* FAIL$$' $(SCAN_FLUSH_DIR)/bad/scan_flush.log)" = 1 ]
	grep -q 'out_data\[5\] repeats its input exactly with a delay of' $(SCAN_FLUSH_DIR)/bad/scan_flush.log

# Layout picture
picture: doc/layout.png

doc/layout.png: $(RESULTS_DIR)/11_fill.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_ROUTED=1 PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl

# Density by region
# Placement removes the engine regions once the engines are legalized, so the measured areas
# come from the floorplan database and the global-route use from the routing database, each
# in a layout session of its own. DENSITY_DB names the database that is measured, and
# DENSITY_PARASITICS=placement times a database without global routes.
.PHONY: density density-bad
DENSITY_DB ?= $(RESULTS_DIR)/10_route.odb
DENSITY_FLOORPLAN_DB ?= $(RESULTS_DIR)/1_floorplan.odb
DENSITY_GROUTE_DB ?= $(RESULTS_DIR)/9_groute.odb
density_scripts = scripts/density_areas.tcl scripts/density_groute.tcl scripts/density_report.tcl $(flow_common)

# $(call density_run,floorplan database,routing database,measured database)
define density_run
DENSITY_FLOORPLAN_DB=$(1) $(call LAYOUT_STAGE,scripts/density_areas.tcl,density_areas)
DENSITY_GROUTE_DB=$(2) $(call LAYOUT_STAGE,scripts/density_groute.tcl,density_groute)
DENSITY_DB=$(3) $(call LAYOUT_STAGE,scripts/density_report.tcl,density)
endef

density: $(DENSITY_FLOORPLAN_DB) $(DENSITY_GROUTE_DB) $(DENSITY_DB) $(density_scripts)
	$(call density_run,$(DENSITY_FLOORPLAN_DB),$(DENSITY_GROUTE_DB),$(DENSITY_DB))

$(REPORTS_DIR)/density_cells.txt: $(RESULTS_DIR)/1_floorplan.odb $(RESULTS_DIR)/9_groute.odb $(RESULTS_DIR)/10_route.odb \
		$(density_scripts)
	$(call density_run,$(RESULTS_DIR)/1_floorplan.odb,$(RESULTS_DIR)/9_groute.odb,$(RESULTS_DIR)/10_route.odb)

doc/placement.png: $(REPORTS_DIR)/density_cells.txt scripts/placement_picture.py
	$(PYTHON_EXE) scripts/placement_picture.py $< --report $(REPORTS_DIR)/density.txt --out $@

# The report must also be seen to fail, on a floorplan database that has lost the region of
# engine 2 and on a measured database that does not exist. A crash does not count as a
# failure here.
density-bad: $(RESULTS_DIR)/1_floorplan.odb tests/cases/drop_engine_region.tcl $(density_scripts)
	$(call LAYOUT_STAGE,tests/cases/drop_engine_region.tcl,drop_engine_region)
	! DENSITY_FLOORPLAN_DB=$(RESULTS_DIR)/bad_no_region.odb DENSITY_AREAS=$(REPORTS_DIR)/density_bad_areas.tcl \
		$(call LAYOUT_STAGE,scripts/density_areas.tcl,density_bad_region)
	grep -q 'has no region engine2' $(REPORTS_DIR)/density_bad_region.log
	! DENSITY_DB=$(RESULTS_DIR)/missing.odb $(call LAYOUT_STAGE,scripts/density_report.tcl,density_bad_missing)
	grep -q 'no file .*missing.odb' $(REPORTS_DIR)/density_bad_missing.log

# Equivalence
equiv: $(DESIGN_NETLIST)
	$(PROVE_SYNTHESIS)

# The routed netlist is proved equal to the synthesized one, with scan_en and test_mode held at 0,
# and the synthesized netlist equal to the RTL, so the two proofs together cover the routed one.
equiv-layout: $(RESULTS_DIR)/10_route.v $(DESIGN_NETLIST)
	$(PROVE_SYNTHESIS)
	$(call PROVE_LAYOUT,$<)

# The proof must also be seen to fail, on a copy of the routed netlist with an inverter in front of
# the D pin of the out_valid register, which is picked by its RTL name so that any layout has it.
# The register drives its pad directly, so the fault shows at the pad from the first tick after
# reset. A changed gate deeper in the logic, such as one bit of an address increment, can end
# without an answer instead, because the difference then needs many ticks to reach a compared pin.
EQUIV_CASES_DIR := $(BUILD_DIR)/equiv_cases

equiv-layout-bad: $(RESULTS_DIR)/10_route.v $(DESIGN_NETLIST) tests/cases/invert_register_input.py
	python3 tests/cases/invert_register_input.py --netlist $< --register u_output.out_valid \
		--out $(EQUIV_CASES_DIR)/inverted_input.v
	$(call REFUTE_LAYOUT,$(EQUIV_CASES_DIR)/inverted_input.v)

# Hand-off views
# GDS, netlists, SPEF, constraints, abstract and timing models of the filled database that
# sign-off judges, in build/views. The abstract and the models are committed in views/.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
VIEWS_BAD_DIR := $(VIEWS_DIR)/bad
VIEW_CORNERS := slow typ fast
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_WRITTEN := $(addprefix $(VIEWS_DIR)/$(TOP),.v _pg.v .lef _func.sdc _shift.sdc)
views_scripts = scripts/views_common.tcl $(flow_common)
export VIEWS_DIR

.PHONY: views views-check views-check-bad
views: $(VIEWS_DIR)/$(TOP).gds $(VIEW_WRITTEN) $(VIEWS_DIR)/$(TOP).spef $(VIEW_MODELS)
	@ls -l $^

$(VIEWS_DIR)/$(TOP).gds: $(RESULTS_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_WRITTEN) &: $(RESULTS_DIR)/11_fill.odb $(SDC_FUNC) $(SDC_SHIFT) scripts/views_write.tcl $(views_scripts)
	@mkdir -p $(VIEWS_DIR)
	$(call LAYOUT_STAGE,scripts/views_write.tcl,views_write)

# The extraction runs in a session of its own.
$(VIEWS_DIR)/$(TOP).spef: $(RESULTS_DIR)/11_fill.odb scripts/views_extract.tcl $(views_scripts)
	@mkdir -p $(VIEWS_DIR)
	$(call LAYOUT_STAGE,scripts/views_extract.tcl,views_extract)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).spef $(SDC_FUNC) scripts/views_model.tcl $(views_scripts)
	VIEWS_CORNER=$* $(call LAYOUT_STAGE,scripts/views_model.tcl,views_model_$*)

# Read-back checks
# Each view is read by another tool than the one that wrote it: the GDS by KLayout, the
# abstract and the netlist with supply pins by OpenROAD against the kit's LEF, the netlist, SPEF
# and constraints by OpenSTA on the routed netlist, and the models by OpenSTA and by synthesis.
# A tool log fails on any warning or error. $(call NAME,view,log) runs one check.
TIMER = sta -no_init -no_splash -threads $(THREADS) -exit
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
check_log = python3 scripts/check_log.py $(1) --name $(2) --expect '$(3)'

views_gds_check = $(PYTHON_EXE) scripts/check_views_gds.py $(1) --def $(RESULTS_DIR)/11_fill.def --top $(TOP) > $(2) 2>&1
views_lef_check = VIEWS_LEF=$(1) VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP)_pg.v VIEWS_DEF=$(RESULTS_DIR)/11_fill.def \
	$(OPENROAD) scripts/check_views_lef.tcl > $(2) 2>&1 && $(call check_log,$(2),lef,^views abstract:)
views_netlist_check = VIEWS_NETLIST=$(1) VIEWS_LINK=liberty $(TIMER) scripts/check_views_netlist.tcl > $(2) 2>&1; \
	$(call check_log,$(2),netlist,^views netlist: .* linked)
views_netlist_pg_check = VIEWS_NETLIST=$(1) VIEWS_LINK=lef $(OPENROAD) scripts/check_views_netlist.tcl > $(2) 2>&1; \
	$(call check_log,$(2),netlist_pg,^views netlist: .* linked)
views_spef_check = VIEWS_SPEF=$(1) VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v $(TIMER) scripts/check_views_spef.tcl > $(2) 2>&1; \
	$(call check_log,$(2),spef,^PASS every driver with a load)
views_sdc_check = VIEWS_SDC=$(1) VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v $(TIMER) scripts/check_views_sdc.tcl > $(2) 2>&1; \
	$(call check_log,$(2),sdc,^views constraints: .* read)
views_liberty_check = VIEWS_LIBERTY=$(1) $(TIMER) scripts/check_views_liberty.tcl > $(2) 2>&1; \
	$(call check_log,$(2),liberty,^views liberty: .* read$(comma) 1 cells)
views_liberty_synth_check = $(call READ_LIBERTY,$(1)) > $(2) 2>&1; $(call check_log,$(2),liberty_synthesis,^liberty read: )
views_model_check = python3 scripts/check_views_model.py --liberty $(1) --paths $(3) --sdc $(SDC_FUNC) > $(2) 2>&1

# Full timing of the ports at one corner, which the models are compared with
# It runs in the timer that wrote the models, on the routed database and the SPEF, so that the
# comparison judges the model and not two timers. OpenSTA on the same netlist and SPEF reads the
# hold of the ADC data up to 19 ps later at the slow corner (up to 9 ps on the release layout).
# It gives each ADC clock mux an output slew of 0.084 ns for late paths against 0.053 ns here,
# likely from the deselected core_clk input, whose slew is 0.23 ns.
$(VIEWS_CHECK_DIR)/port_timing_%.txt: $(VIEWS_DIR)/$(TOP).spef $(SDC_FUNC) scripts/views_port_timing.tcl $(views_scripts)
	@mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_REPORT=$@.new $(call LAYOUT_STAGE,scripts/views_port_timing.tcl,views_port_timing_$*)
	mv $@.new $@

# Every check runs before the target fails.
define views_try
if $(2); then echo "PASS $(1)"; else echo "FAIL $(1), see $(3)"; failed=$$((failed + 1)); fi
endef

views-check: views $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/port_timing_$(corner).txt)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; \
	$(call views_try,gds,$(call views_gds_check,$(VIEWS_DIR)/$(TOP).gds,$(VIEWS_CHECK_DIR)/gds.log),$(VIEWS_CHECK_DIR)/gds.log); \
	$(call views_try,lef,$(call views_lef_check,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_CHECK_DIR)/lef.log),$(VIEWS_CHECK_DIR)/lef.log); \
	$(call views_try,netlist,$(call views_netlist_check,$(VIEWS_DIR)/$(TOP).v,$(VIEWS_CHECK_DIR)/netlist.log),$(VIEWS_CHECK_DIR)/netlist.log); \
	$(call views_try,netlist_pg,$(call views_netlist_pg_check,$(VIEWS_DIR)/$(TOP)_pg.v,$(VIEWS_CHECK_DIR)/netlist_pg.log),$(VIEWS_CHECK_DIR)/netlist_pg.log); \
	$(call views_try,spef,$(call views_spef_check,$(VIEWS_DIR)/$(TOP).spef,$(VIEWS_CHECK_DIR)/spef.log),$(VIEWS_CHECK_DIR)/spef.log); \
	for mode in func shift; do \
		$(call views_try,sdc_$$mode,$(call views_sdc_check,$(VIEWS_DIR)/$(TOP)_$$mode.sdc,$(VIEWS_CHECK_DIR)/sdc_$$mode.log),$(VIEWS_CHECK_DIR)/sdc_$$mode.log); \
	done; \
	for corner in $(VIEW_CORNERS); do \
		model=$(VIEWS_DIR)/$(TOP)_$$corner.lib; \
		$(call views_try,liberty_$$corner,$(call views_liberty_check,$$model,$(VIEWS_CHECK_DIR)/liberty_$$corner.log),$(VIEWS_CHECK_DIR)/liberty_$$corner.log); \
		$(call views_try,liberty_synthesis_$$corner,$(call views_liberty_synth_check,$$model,$(VIEWS_CHECK_DIR)/liberty_synthesis_$$corner.log),$(VIEWS_CHECK_DIR)/liberty_synthesis_$$corner.log); \
		$(call views_try,model_$$corner,$(call views_model_check,$$model,$(VIEWS_CHECK_DIR)/model_$$corner.txt,$(VIEWS_CHECK_DIR)/port_timing_$$corner.txt),$(VIEWS_CHECK_DIR)/model_$$corner.txt); \
		tail -n 2 $(VIEWS_CHECK_DIR)/model_$$corner.txt; \
	done; \
	[ $$failed -eq 0 ]

# Each check must also be seen to fail, on its own broken copy of a view (tests/cases/views_bad_cases.py),
# and for the reason planted. A crash does not count as a failure here.
bad_case = $(PYTHON_EXE) tests/cases/views_bad_cases.py

define views_refute
if $(2); then echo "FAIL $(1) passed its bad case"; failed=$$((failed + 1)); \
elif grep -q -- $(3) $(4); then echo "PASS $(1) failed its bad case"; \
else echo "FAIL $(1) failed its bad case for another reason, see $(4)"; failed=$$((failed + 1)); fi
endef

views-check-bad: views $(VIEWS_CHECK_DIR)/port_timing_slow.txt tests/cases/views_bad_cases.py
	@mkdir -p $(VIEWS_BAD_DIR)
	$(bad_case) gds --output $(VIEWS_BAD_DIR)/narrow.gds --top $(TOP)
	$(bad_case) lef --input $(VIEWS_DIR)/$(TOP).lef --output $(VIEWS_BAD_DIR)/renamed_pin.lef
	$(bad_case) netlist --input $(VIEWS_DIR)/$(TOP).v --output $(VIEWS_BAD_DIR)/unknown_cell.v
	$(bad_case) netlist --input $(VIEWS_DIR)/$(TOP)_pg.v --output $(VIEWS_BAD_DIR)/unknown_cell_pg.v
	$(bad_case) spef --input $(VIEWS_DIR)/$(TOP).spef --output $(VIEWS_BAD_DIR)/dropped_net.spef
	$(bad_case) sdc --input $(VIEWS_DIR)/$(TOP)_func.sdc --output $(VIEWS_BAD_DIR)/missing_pin.sdc
	$(bad_case) liberty --input $(VIEWS_DIR)/$(TOP)_slow.lib --output $(VIEWS_BAD_DIR)/open_library.lib
	$(bad_case) model --input $(VIEWS_DIR)/$(TOP)_slow.lib --output $(VIEWS_BAD_DIR)/late_setup.lib
	@failed=0; \
	$(call views_refute,gds,$(call views_gds_check,$(VIEWS_BAD_DIR)/narrow.gds,$(VIEWS_BAD_DIR)/gds.log),'^FAIL top cell $(TOP) box',$(VIEWS_BAD_DIR)/gds.log); \
	$(call views_refute,lef,$(call views_lef_check,$(VIEWS_BAD_DIR)/renamed_pin.lef,$(VIEWS_BAD_DIR)/lef.log),'^FAIL .*missing {adca_clk}',$(VIEWS_BAD_DIR)/lef.log); \
	$(call views_refute,netlist,$(call views_netlist_check,$(VIEWS_BAD_DIR)/unknown_cell.v,$(VIEWS_BAD_DIR)/netlist.log),'sg13g2_buf_3',$(VIEWS_BAD_DIR)/netlist.log); \
	$(call views_refute,netlist_pg,$(call views_netlist_pg_check,$(VIEWS_BAD_DIR)/unknown_cell_pg.v,$(VIEWS_BAD_DIR)/netlist_pg.log),'sg13g2_buf_3',$(VIEWS_BAD_DIR)/netlist_pg.log); \
	$(call views_refute,spef,$(call views_spef_check,$(VIEWS_BAD_DIR)/dropped_net.spef,$(VIEWS_BAD_DIR)/spef.log),'^FAIL .* loads without parasitics',$(VIEWS_BAD_DIR)/spef.log); \
	$(call views_refute,sdc,$(call views_sdc_check,$(VIEWS_BAD_DIR)/missing_pin.sdc,$(VIEWS_BAD_DIR)/sdc.log),'u_out_clk_mux.u_mux/Z.*not found',$(VIEWS_BAD_DIR)/sdc.log); \
	$(call views_refute,liberty,$(call views_liberty_check,$(VIEWS_BAD_DIR)/open_library.lib,$(VIEWS_BAD_DIR)/liberty.log),'open_library.lib',$(VIEWS_BAD_DIR)/liberty.log); \
	$(call views_refute,liberty_synthesis,$(call views_liberty_synth_check,$(VIEWS_BAD_DIR)/open_library.lib,$(VIEWS_BAD_DIR)/liberty_synthesis.log),'open_library.lib',$(VIEWS_BAD_DIR)/liberty_synthesis.log); \
	$(call views_refute,model,$(call views_model_check,$(VIEWS_BAD_DIR)/late_setup.lib,$(VIEWS_BAD_DIR)/model.txt,$(VIEWS_CHECK_DIR)/port_timing_slow.txt),'^adca_data\[0\] .* setup  rising   rise .* FAIL',$(VIEWS_BAD_DIR)/model.txt); \
	[ $$failed -eq 0 ]

# Clock gates
# Every clock gate is listed with its register and macro sinks, the clock latency of its CLK pin and
# the delay of its subtree, and the setup and hold of its enable are timed against its own clock in
# each mode and corner, on the routed database with the extracted parasitics. The subtree figures
# come from the functional run at the slow corner. Every run is made before the target fails.
GATING_DB ?= $(RESULTS_DIR)/10_route.odb
GATING_SPEF ?= $(VIEWS_DIR)/$(TOP).spef
gating_run = GATING_MODE=$(1) GATING_CORNER=$(2) GATING_DB=$(GATING_DB) GATING_SPEF=$(GATING_SPEF) \
	$(call LAYOUT_STAGE,scripts/gating_report.tcl,$(3))

.PHONY: gate-clocks gating-report gating-report-bad
gate-clocks: $(GATING_DB) $(GATING_SPEF) scripts/gating_report.tcl $(flow_common)
	status=0; \
	$(call gating_run,func,slow,gating_func_slow) > /dev/null || status=$$?; \
	sed -n '/^gate .* registers/,/^subtree out_clk/p' $(REPORTS_DIR)/gating_func_slow.log; \
	[ $$status -eq 0 ] && grep -q '^subtree out_clk' $(REPORTS_DIR)/gating_func_slow.log

gating-report: $(GATING_DB) $(GATING_SPEF) scripts/gating_report.tcl $(flow_common)
	@failed=0; \
	for mode in func shift; do \
		for corner in $(CORNERS); do \
			log=$(REPORTS_DIR)/gating_$${mode}_$${corner}.log; \
			if $(call gating_run,$$mode,$$corner,gating_$${mode}_$${corner}) > /dev/null && \
					[ "$$(grep -c '^PASS worst gating' $$log)" = 2 ]; then \
				echo "PASS gating report $$mode $$corner"; \
			else \
				echo "FAIL gating report $$mode $$corner, see $$log"; \
				failed=$$((failed + 1)); \
			fi; \
			sed -n '/^gate .*setup (ns)/,/^\(PASS\|FAIL\) worst gating hold/p' $$log; \
		done; \
	done; \
	[ $$failed -eq 0 ]

# The report must also be seen to fail, on 7 ns of wire delay on every enable. A crash does not
# count as a failure here.
gating-report-bad: $(GATING_DB) $(GATING_SPEF) scripts/gating_report.tcl tests/cases/late_gate_enables.tcl
	! GATING_SETTINGS=tests/cases/late_gate_enables.tcl $(call gating_run,func,slow,gating_bad_late_enables)
	grep -E '^FAIL .*setup slack -[0-9.]+ ns at GATE' $(REPORTS_DIR)/gating_bad_late_enables.log
	grep -q '^FAIL worst gating setup slack -' $(REPORTS_DIR)/gating_bad_late_enables.log

# Test enables of the clock gates
# Each gate's test enable is traced back in the routed netlist. The out_clk gate and the engines'
# own gates must run in capture, as in release 1.2, and so take test_mode. Every bank gate must
# take scan_en alone, so that its registers hold in capture while its enable is low, which a
# capture simulation shows too.
GATE_CHECK_NETLIST ?= $(RESULTS_DIR)/10_route.v
GATE_CHECK_DIR ?= $(REPORTS_DIR)/gates
gate_test_enable = python3 scripts/gate_test_enable.py --netlist $(1) > $(2) 2>&1

.PHONY: gate-test-enable gate-test-enable-bad capture-hold capture-hold-bad
gate-test-enable: $(GATE_CHECK_NETLIST) scripts/gate_test_enable.py scripts/scan_flush.py
	@mkdir -p $(GATE_CHECK_DIR)
	status=0; \
	$(call gate_test_enable,$<,$(GATE_CHECK_DIR)/test_enable.txt) || status=$$?; \
	cat $(GATE_CHECK_DIR)/test_enable.txt; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(GATE_CHECK_DIR)/test_enable.txt)" = "GATE TEST ENABLE PASS" ]

# The query must also be seen to fail, on a copy of the netlist in which the test enable of one
# bank gate of engine 0's prediction line is the test_mode pad.
TIED_GATE := u_engine0.u_line.g_row[0].g_cluster[0].u_gate_line.u_cell
tied_gate_pattern = $(subst ],\],$(subst [,\[,$(subst .,\.,$(TIED_GATE))))
tie_test_enable = python3 tests/cases/tie_test_enable.py --netlist $(1) --gate $(TIED_GATE) --out $(2)

gate-test-enable-bad: $(GATE_CHECK_NETLIST) scripts/gate_test_enable.py tests/cases/tie_test_enable.py
	$(call tie_test_enable,$<,$(GATE_CHECK_DIR)/bad/tied.v)
	! $(call gate_test_enable,$(GATE_CHECK_DIR)/bad/tied.v,$(GATE_CHECK_DIR)/bad/test_enable.txt)
	cat $(GATE_CHECK_DIR)/bad/test_enable.txt
	[ "$$(tail -n 1 $(GATE_CHECK_DIR)/bad/test_enable.txt)" = "GATE TEST ENABLE FAIL" ]
	grep -q '^FAIL $(tied_gate_pattern) has test_mode in its test-enable cone' $(GATE_CHECK_DIR)/bad/test_enable.txt

# Capture with gated registers
# Random bits are shifted in, with each gate's enable register loaded to shut its gate, and two
# capture edges follow with test_mode high and scan_en low. The registers behind a gate must keep
# their values on every edge at which its enable is low. The out_clk gate and the engine gates run
# in capture and are not judged. A run passes when its last line is CAPTURE HOLD PASS.
CAPTURE_HOLD_DIR ?= $(REPORTS_DIR)/capture_hold
capture_hold_scripts = scripts/capture_hold.py scripts/gate_test_enable.py scripts/scan_flush.py

define capture_hold_run
mkdir -p $(2)
python3 scripts/capture_hold.py --netlist $(1) --chains $(SCAN_CHAINS) --out $(2)
printf -- '-v %s\n' $(KIT_MODELS) > $(2)/files.f
printf '%s\n' $(1) $(2)/capture_hold_tb.sv >> $(2)/files.f
$(call SIMULATE_NETLIST,$(2)/files.f,capture_hold_tb) > $(2)/capture_hold.log 2>&1 || true
sed -n '/loaded registers differ/,$$p' $(2)/capture_hold.log
endef

capture-hold: $(GATE_CHECK_NETLIST) $(SCAN_CHAINS) $(capture_hold_scripts)
	$(call capture_hold_run,$<,$(CAPTURE_HOLD_DIR))
	[ "$$(tail -n 1 $(CAPTURE_HOLD_DIR)/capture_hold.log)" = "CAPTURE HOLD PASS" ]

# The simulation must also be seen to fail, on the netlist whose prediction-line bank gate takes
# test_mode as its test enable. The load must still be exact, so that the failure comes from the gate.
capture-hold-bad: $(GATE_CHECK_NETLIST) $(SCAN_CHAINS) $(capture_hold_scripts) tests/cases/tie_test_enable.py
	$(call tie_test_enable,$<,$(CAPTURE_HOLD_DIR)/bad/tied.v)
	$(call capture_hold_run,$(CAPTURE_HOLD_DIR)/bad/tied.v,$(CAPTURE_HOLD_DIR)/bad)
	[ "$$(tail -n 1 $(CAPTURE_HOLD_DIR)/bad/capture_hold.log)" = "CAPTURE HOLD FAIL" ]
	grep -q '^0 of [0-9]* loaded registers differ' $(CAPTURE_HOLD_DIR)/bad/capture_hold.log
	grep -Eq '^$(tied_gate_pattern) +bank +[0-9]+ +[0-9]+ +[0-9]+ +[1-9][0-9]* +FAIL$$' $(CAPTURE_HOLD_DIR)/bad/capture_hold.log

# Testbench
# Kit cells and SRAMs are simulated from the PDK's own models.
kit_models = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(kit_models)/sg13g2_stdcell/verilog/sg13g2_udp.v $(kit_models)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(kit_models)/sg13g2_io/verilog/sg13g2_io.v \
	$(foreach sram,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
		RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(kit_models)/sg13g2_sram/verilog/$(sram).v)

$(BUILD_DIR)/bench/files.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	@printf -- '-v %s\n' $(KIT_MODELS) > $@
	@printf '%s\n' $(RTL_FILES) $(wildcard $(BENCH_FILES)) -y $(BENCH_LIBRARY) +libext+.sv >> $@

# A run passes when its last line is BENCH PASS, as in sign-off. Every run is tried before the
# target fails.
bench: $(BUILD_DIR)/bench/files.f
	@failed=0; \
	while read -r run; do \
		log=$(BUILD_DIR)/bench/$${run//[^a-z0-9_=]/}.log; \
		if $(call SIMULATE,$<,$$run +period_ns=6.4) > $$log 2>&1 && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run, see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'); \
	[ $$failed -eq 0 ]

# Runs outside the sign-off list
# The sign-off testbench holds twelve runs at most, each well under a second of simulated
# time. These runs are longer or put their stimulus on exact cycles of train_control, the
# soft resets or the output clock, which they find through signals inside the design. The
# sign-off testbench may hold no such reference, so they are compiled with BENCH_PROBES and
# run here. Without the define the white-box runs fail.
PROBE_RUNS := +test=abort_pairing +test=core_reset_event +test=abort_overrun +test=abort_adc_reset \
	+test=start_after_wrap +test=output_reset_window +test=reset_core_output +test=trigger_in_reset

.PHONY: bench-probes
bench-probes: $(BUILD_DIR)/bench/files.f
	@{ echo +define+BENCH_PROBES; cat $<; } > $(BUILD_DIR)/bench/probes.f
	@failed=0; \
	for run in $(PROBE_RUNS); do \
		log=$(BUILD_DIR)/bench/probes_$${run//[^a-z0-9_=]/}.log; \
		if $(call SIMULATE,$(BUILD_DIR)/bench/probes.f,$$run +period_ns=6.4) > $$log 2>&1 && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run, see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# Register bank activity
# The workload run of release 1.2 is repeated with a counter bound to every bank of
# tests/bank_activity/banks.txt, and doc/bank_activity.rst is made from the counts, the synthesized
# netlist of 1.2 and the leaf clock energy of its routed layout. All three come from the release's
# own commit (make RELEASE=1.2), and BANK_LAYOUT may name another build of it. BANK_LIST selects
# another bank list, which is how bank-activity-bad checks that a misspelled enable fails the run.
BANK_DIR := $(BUILD_DIR)/bank_activity
BANK_LIST ?= tests/bank_activity/banks.txt
BANK_RELEASE := build/release-1.2
BANK_LAYOUT ?= $(BANK_RELEASE)/build/eco2
BANK_RUN := +test=workload +ring_load_ns=100 +period_ns=6.4 +bank_window_start_ns=1093500 +bank_window_end_ns=1227500
BANK_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: bank-activity bank-activity-bad bank-release
bank-release:
	$(MAKE) --no-print-directory RELEASE=1.2 build/eco2/design.json \
		$(if $(filter $(BANK_RELEASE)/build/eco2,$(BANK_LAYOUT)),build/eco2/pnr/10_route.odb build/eco2/views/$(TOP).spef)

$(BANK_DIR)/leaves.tsv: bank-release scripts/leaf_clock.tcl $(flow_common)
	@mkdir -p $(BANK_DIR) $(REPORTS_DIR)
	LEAF_DB=$(BANK_LAYOUT)/pnr/10_route.odb LEAF_SPEF=$(BANK_LAYOUT)/views/$(TOP).spef LEAF_OUTPUT=$@.tmp \
		$(call LAYOUT_STAGE,scripts/leaf_clock.tcl,leaf_clock) > /dev/null
	mv $@.tmp $@

bank-activity: bank-release $(BANK_DIR)/leaves.tsv
	@mkdir -p $(BANK_DIR)
	$(PYTHON_EXE) scripts/bank_activity.py monitor --banks $(BANK_LIST) --monitor $(BANK_DIR)/bank_monitor.sv
	@printf -- '-v %s\n' $(KIT_MODELS) > $(BANK_DIR)/files.f
	@python3 -c 'import json, sys; tree = sys.argv[1]; d = json.load(open(tree + "/build/eco2/design.json")); \
		print("\n".join(tree + "/" + f for f in d["files"] + d["bench"]["files"]))' $(BANK_RELEASE) >> $(BANK_DIR)/files.f
	@printf '%s\n' -y $(BANK_RELEASE)/build/eco2/src/tb +libext+.sv $(BANK_DIR)/bank_monitor.sv >> $(BANK_DIR)/files.f
	rm -f $(BANK_DIR)/counts.tsv
	status=0; $(call SIMULATE,$(BANK_DIR)/files.f,$(BANK_RUN) +bank_counts=$(BANK_DIR)/counts.tsv) \
		> $(BANK_DIR)/workload.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "bank_activity: FAIL simulator exit $$status, see $(BANK_DIR)/workload.log"; exit 1; fi
	$(PYTHON_EXE) scripts/bank_activity.py table --banks $(BANK_LIST) --netlist $(BANK_LAYOUT)/synth/$(TOP).v \
		--counts $(BANK_DIR)/counts.tsv --log $(BANK_DIR)/workload.log --leaves $(BANK_DIR)/leaves.tsv \
		--liberty $(BANK_LIBERTY) --rst $(BANK_DIR)/bank_activity.rst
	cp $(BANK_DIR)/bank_activity.rst doc/bank_activity.rst

bank-activity-bad:
	@mkdir -p $(BUILD_DIR)
	sed 's/u_line.land_valid/u_line.land_vaild/' tests/bank_activity/banks.txt > $(BUILD_DIR)/bank_activity_bad.txt
	! $(MAKE) --no-print-directory bank-activity BANK_LIST=$(BUILD_DIR)/bank_activity_bad.txt BANK_DIR=$(BUILD_DIR)/bank_activity_bad
	grep -q land_vaild $(BUILD_DIR)/bank_activity_bad/workload.log

# Output traces against release 1.2
# Every sign-off run and every run outside the list is simulated with this tree's testbench on the
# RTL of release 1.2, patched from its own commit (make RELEASE=1.2), and on a candidate RTL. Each
# output port of the top must change to the same value at the same time in both, and every run
# must pass on both, except where the accepted list names a run, a port and the time of its first
# difference, or a run that fails on 1.2, together with the mend of 2.0 that makes it. A named
# difference that does not appear exactly there fails too. The runs go three at a time with one
# simulation thread each.
.PHONY: trace-compare trace-compare-bad trace-reference
TRACE_DIR := $(BUILD_DIR)/trace_compare
TRACE_REFERENCE ?= build/release-1.2/build/eco2/src/design.json
TRACE_CANDIDATE ?= design.json
TRACE_JOBS ?= 3
TRACE_ACCEPTED ?= tests/trace_compare/accepted.txt

trace-reference:
	$(MAKE) --no-print-directory RELEASE=1.2 build/eco2/design.json

# $(call trace_compare,candidate design,output folder,accepted differences)
trace_compare = nice $(PYTHON_EXE) scripts/trace_compare.py --reference $(TRACE_REFERENCE) --candidate $(1) \
	--bench design.json --models $(KIT_MODELS) --probe-runs "$(PROBE_RUNS)" --jobs $(TRACE_JOBS) \
	--accepted $(3) \
	--simulate '$(call SIMULATE,{files},{plusargs} +period_ns=6.4)' --out $(2)

trace-compare trace-compare-bad: THREADS = 1

trace-compare: trace-reference
	@mkdir -p $(TRACE_DIR)
	$(call trace_compare,$(TRACE_CANDIDATE),$(TRACE_DIR)/runs,$(TRACE_ACCEPTED)) 2>&1 | tee $(TRACE_DIR)/trace_compare.log

# The comparison must also be seen to fail. The candidate is a copy of rtl/ whose clock divider
# resets fwd_q to 1, so out_clk is high instead of low while rst_n is asserted. The testbench
# samples only the rising edges of out_clk and passes every run on this copy, so each run must
# fail on out_clk, first at the rst_n pulse of 600 ns. The first accepted difference is moved by
# 1 ps in the list given to it, so that difference must fail as well, and nothing else.
TRACE_BAD_DIR := $(BUILD_DIR)/trace_compare_bad

trace-compare-bad: trace-reference
	rm -rf $(TRACE_BAD_DIR)
	mkdir -p $(TRACE_BAD_DIR)/candidate
	cp -r rtl design.json $(TRACE_BAD_DIR)/candidate/
	perl -0777 -pi -e 's/(if \(!rst_divider_n\) begin\s+fwd_q <= )1'"'"'b0;/$${1}1'"'"'b1;/ == 1 or die "no reset of fwd_q\n"' \
		$(TRACE_BAD_DIR)/candidate/rtl/clock_reset.sv
	perl -ne 'if (/^(\w+)\s+(\w+)\s+(\d+)\s/) { print "$$1 $$2 $$3\n"; exit }' $(TRACE_ACCEPTED) > $(TRACE_BAD_DIR)/moved.txt
	[ -s $(TRACE_BAD_DIR)/moved.txt ] || { echo "FAIL no timed difference in $(TRACE_ACCEPTED) to move"; exit 1; }
	perl -pe 'if (!$$moved && s/^(\w+\s+\w+\s+)(\d+)/$$1 . ($$2 + 1)/e) { $$moved = 1 }' $(TRACE_ACCEPTED) \
		> $(TRACE_BAD_DIR)/accepted.txt
	! $(call trace_compare,$(TRACE_BAD_DIR)/candidate/design.json,$(TRACE_BAD_DIR)/runs,$(TRACE_BAD_DIR)/accepted.txt) \
		> $(TRACE_BAD_DIR)/trace_compare.log 2>&1
	cat $(TRACE_BAD_DIR)/trace_compare.log
	read -r run port stamp < $(TRACE_BAD_DIR)/moved.txt; \
	expected='^FAIL .*: out_clk differs first at 600000 ps, reference 0, candidate 1$$'; \
	moved="^FAIL (probes )?\+test=$$run: $$port differs first at $$stamp ps, "; \
	grep -q '^FAIL +test=normal: out_clk differs' $(TRACE_BAD_DIR)/trace_compare.log && \
	[ "$$(grep -Ec "$$moved" $(TRACE_BAD_DIR)/trace_compare.log)" = 1 ] && \
	[ "$$(grep -c '^FAIL ' $(TRACE_BAD_DIR)/trace_compare.log)" = "$$(( $$(grep -Ec "$$expected" $(TRACE_BAD_DIR)/trace_compare.log) + 1 ))" ] && \
	grep -Eq '^0 passed, [1-9][0-9]* failed$$' $(TRACE_BAD_DIR)/trace_compare.log

# Reset check
# The RTL starts from unknown registers and gets one rst_n pulse of the minimum length, after
# which no output may be unknown. A run passes when its last line is RESET CHECK PASS.
.PHONY: reset-check reset-check-bad
RESET_CHECK_DIR := $(BUILD_DIR)/reset_check

$(RESET_CHECK_DIR)/files.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	@printf -- '-v %s\n' $(KIT_MODELS) > $@
	@printf '%s\n' $(RTL_FILES) tests/reset_check/reset_check_tb.sv >> $@

reset-check: $(RESET_CHECK_DIR)/files.f
	status=0; \
	$(call SIMULATE_RTL,$<,reset_check_tb,) > $(RESET_CHECK_DIR)/reset_check.log 2>&1 || status=$$?; \
	tail -n 3 $(RESET_CHECK_DIR)/reset_check.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(RESET_CHECK_DIR)/reset_check.log)" = "RESET CHECK PASS" ]

# The check must also be seen to fail, when rst_n is never asserted. out_clk and ring_out then
# stay unknown. A crash does not count as a failure here.
reset-check-bad: $(RESET_CHECK_DIR)/files.f
	status=0; \
	$(call SIMULATE_RTL,$<,reset_check_tb,+no_reset) > $(RESET_CHECK_DIR)/no_reset.log 2>&1 || status=$$?; \
	tail -n 3 $(RESET_CHECK_DIR)/no_reset.log; \
	[ $$status -ne 0 ] && [ "$$(tail -n 1 $(RESET_CHECK_DIR)/no_reset.log)" = "RESET CHECK FAIL" ] && \
		grep -q 'unknown output at .* out_clk x ring_out x' $(RESET_CHECK_DIR)/no_reset.log

# Engine unit testbench
# One engine against the reference model at the LANES given. A run passes when its last line is
# ENGINE PASS.
.PHONY: unit
UNIT_DIR := $(BUILD_DIR)/unit
UNIT_FILES := tb/model/bpm_model_pkg.sv tb/model/signal_gen_pkg.sv rtl/pipelined_multiplier.sv rtl/clock_gate.sv \
	rtl/tap_sram.sv rtl/matched_filter.sv rtl/c_table.sv rtl/prediction_line.sv rtl/lms_update.sv rtl/tap_access.sv \
	rtl/cancel_engine.sv tb/unit/engine_tb.sv

unit:
	@mkdir -p $(UNIT_DIR)
	@printf -- '-v %s\n' $(KIT_MODELS) > $(UNIT_DIR)/files_$(LANES).f
	@printf '%s\n' -G LANES=$(LANES) $(UNIT_FILES) >> $(UNIT_DIR)/files_$(LANES).f
	$(call SIMULATE_RTL,$(UNIT_DIR)/files_$(LANES).f,engine_tb,) > $(UNIT_DIR)/engine_$(LANES).log 2>&1 || true
	grep -E '^(ERROR|RESULT|train)' $(UNIT_DIR)/engine_$(LANES).log | tail -n 40
	[ "$$(tail -n 1 $(UNIT_DIR)/engine_$(LANES).log)" = "ENGINE PASS" ]

test: $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/test

# Sign-off checks of the routed layout
# Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies,
# unrouted nets, router violations and negative slack fail here unless signoff/pending lists them.
.PHONY: routed-signoff
routed-signoff: $(RESULTS_DIR)/11_fill.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only placement,macros,grid,routing,slack,constrained,sdc \
		--out $(SIGNOFF_DIR)/routed

# Sign-off
# Every result is rebuilt from the committed files up to the GDS and the hand-off views, the
# sign-off command judges all of it (the committed abstract and timing models against the ones
# just built too), and the project's own checks run on the routed design: floorplan and scan,
# the runs outside the sign-off list, the output traces against release 1.2, the scan flush and
# the equivalence of the routed netlist, the four-state reset check, skew, insertion delay and
# hold buffers with the extracted parasitics, the clock gates' test enables, capture, subtrees
# and enable checks, the spare report, the TopMetal2 spacing and the read-back of every view.
ROUTED_DB = $(RESULTS_DIR)/10_route.odb
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= $(THREADS)
ROUTED_SPEF = $(VIEWS_DIR)/$(TOP).spef
OWN_CHECKS = check bench-probes trace-compare "scan-flush NETLIST_DB=$(ROUTED_DB)" equiv-layout reset-check \
	"clock-report CLOCK_DB=$(ROUTED_DB) CLOCK_SPEF=$(ROUTED_SPEF)" "hold-report HOLD_DB=$(ROUTED_DB) HOLD_SPEF=$(ROUTED_SPEF)" \
	gate-test-enable capture-hold gate-clocks gating-report spare-report tm2-check views-check

.PHONY: signoff
signoff: $(RESULTS_DIR)/$(TOP).gds $(RESULTS_DIR)/11_fill.def views
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full || failed=1; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then \
			echo "PASS $$check"; \
		else \
			echo "FAIL $$check"; \
			failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# Rebuilt releases
# A release rebuilt from its commit must give its recorded filled DEF, and the abstract and
# timing models that it committed.
RELEASE_FILL_MD5_1.0 := 9c091cbc691b4bc1bc34440263675e8c
RELEASE_FILL_MD5_1.1 := e6cad21af9a911da2519e84d44b10f9f
RELEASE_FILL_MD5_1.2 := c5379f31770dac05c67e71398cec3b3a
RELEASE_BUILD_1.0 := build
RELEASE_BUILD_1.1 := build/eco1
RELEASE_BUILD_1.2 := build/eco2
RELEASE_VIEWS_1.0 := views
RELEASE_VIEWS_1.1 := views/1.1
RELEASE_VIEWS_1.2 := views/1.2
RELEASE_VIEW_FILES := $(TOP).lef $(TOP)_slow.lib $(TOP)_typ.lib $(TOP)_fast.lib

.PHONY: $(addprefix rebuild-,$(RELEASES))
$(addprefix rebuild-,$(RELEASES)): rebuild-%:
	$(MAKE) --no-print-directory RELEASE=$* fill $(addprefix $(RELEASE_BUILD_$*)/views/,$(RELEASE_VIEW_FILES))
	@tree=build/release-$*; failed=0; \
	sum=$$(md5sum < $$tree/$(RELEASE_BUILD_$*)/pnr/11_fill.def | cut -d' ' -f1); \
	if [ "$$sum" = $(RELEASE_FILL_MD5_$*) ]; then echo "PASS release $* filled DEF $$sum"; \
	else echo "FAIL release $* filled DEF $$sum, recorded $(RELEASE_FILL_MD5_$*)"; failed=1; fi; \
	for view in $(RELEASE_VIEW_FILES); do \
		if cmp -s $$tree/$(RELEASE_BUILD_$*)/views/$$view $$tree/$(RELEASE_VIEWS_$*)/$$view; then \
			echo "PASS release $* $$view equals the committed one"; \
		else echo "FAIL release $* $$view differs from the committed one"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS_DIR) $(REPORTS_DIR) $(SUMS_DIR) $(SIGNOFF_DIR) $(BUILD_DIR)/bench $(BUILD_DIR)/equiv $(BUILD_DIR)/equiv_layout \
		$(BUILD_DIR)/equiv_layout_bad $(EQUIV_CASES_DIR) $(RESET_CHECK_DIR) \
		$(BUILD_DIR)/tm2 $(PAD_TABLE_DIR) $(VIEWS_DIR)
endif
