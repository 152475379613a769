export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys
STAMP := flow/lib/stamp.sh

SLICE := build/quarry_slice
TOP := build/quarry_mce

SLICE_RTL ?= $(shell tclsh flow/lib/rtl_files.tcl designs/quarry_slice.json)
TOP_RTL ?= $(shell tclsh flow/lib/rtl_files.tcl design.json designs/quarry_slice.json)
SLICE_SDC ?= constraints/quarry_slice.flow.sdc
TOP_SDC ?= constraints/quarry_mce.flow.sdc

SESSION := flow/lib/kit.tcl flow/lib/session.tcl flow/lib/query.tcl
SLICE_LIBS := $(SLICE)/quarry_slice.lib $(SLICE)/quarry_slice_tt.lib $(SLICE)/quarry_slice_ff.lib
SLICE_CLOCKS := $(SLICE)/quarry_slice_clock_ss.txt $(SLICE)/quarry_slice_clock_tt.txt $(SLICE)/quarry_slice_clock_ff.txt
SLICE_VIEWS := $(SLICE_LIBS) $(SLICE)/quarry_slice.lef $(SLICE_CLOCKS)

.DELETE_ON_ERROR:
.PHONY: FORCE synth-slice gpl-slice place-slice views-slice synth-top gpl-top place-top \
	check-floorplan check-floorplan-routed check-floorplan-bad clean-slice clean-top \
	cts-slice route-slice eco-slice final-slice cts-top route-top eco-top final-top signoff-layouts

synth-slice: $(SLICE)/synth.v
gpl-slice: $(SLICE)/03_gpl.odb
place-slice: $(SLICE)/04_place.odb
views-slice: $(SLICE_VIEWS)
synth-top: $(TOP)/synth.v
gpl-top: $(TOP)/03_gpl.odb
place-top: $(TOP)/04_place.odb

# each stage runs again only when the content of its inputs changes: $(1) block, $(2) build folder,
# $(3) RTL, $(4) SDC, $(5) views of hardened blocks
define block_flow
$(2)/synth.stamp: $(5) FORCE
	@$(STAMP) $$@ $(3) $(5) flow/synth/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl

$(2)/synth.v: $(2)/synth.stamp
	@echo "synth $(1)"
	@BLOCK=$(1) BUILD_DIR=$(2) RTL_FILES="$(3)" $(YOSYS) -c flow/synth/synth.tcl > $(2)/synth.log 2>&1 \
		|| { tail -20 $(2)/synth.log; exit 1; }
	@cat $(2)/synth_cells.txt

$(2)/floorplan.stamp: $(2)/synth.v $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/scan.tcl flow/lib/run_floorplan.tcl \
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/bumps.tcl)

$(2)/02_floorplan.odb: $(2)/floorplan.stamp
	$$(call run_stage,$(1),$(2),$(4),run_floorplan,floorplan)

$(2)/gpl.stamp: $(2)/02_floorplan.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/run_gpl.tcl \
		flow/$(1)/setup.tcl

$(2)/03_gpl.odb: $(2)/gpl.stamp
	$$(call run_stage,$(1),$(2),$(4),run_gpl,gpl)

$(2)/place.stamp: $(2)/03_gpl.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/report.tcl flow/lib/run_place.tcl flow/$(1)/setup.tcl

$(2)/04_place.odb: $(2)/place.stamp
	$$(call run_stage,$(1),$(2),$(4),run_place,place)

$(2)/cts.stamp: $(2)/04_place.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/corners.tcl flow/lib/report.tcl flow/lib/scan.tcl \
		flow/lib/run_cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl

$(2)/05_cts.odb: $(2)/cts.stamp
	$$(call run_stage,$(1),$(2),$(4),run_cts,cts)

$(2)/groute.stamp: $(2)/05_cts.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/corners.tcl flow/lib/report.tcl flow/lib/run_groute.tcl \
		flow/$(1)/setup.tcl

$(2)/06_groute.odb: $(2)/groute.stamp
	$$(call run_stage,$(1),$(2),$(4),run_groute,groute)

$(2)/route.stamp: $(2)/06_groute.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/corners.tcl flow/lib/report.tcl flow/lib/run_route.tcl \
		flow/$(1)/setup.tcl

$(2)/06_route.odb: $(2)/route.stamp
	$$(call run_stage,$(1),$(2),$(4),run_route,route)

$(2)/eco.stamp: $(2)/06_route.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/corners.tcl flow/lib/report.tcl flow/lib/checks.tcl \
		flow/lib/eco_repair.tcl flow/lib/run_extract.tcl flow/lib/run_eco.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl

$(2)/06_eco.odb: $(2)/eco.stamp
	@echo "extract $(1)"
	@EXTRACT_STAGE=06_route BLOCK=$(1) BUILD_DIR=$(2) SDC_FILES="$(4)" \
		$(OPENROAD) flow/lib/run_extract.tcl > $(2)/extract.log 2>&1 || { grep -h "ERROR\|Error" $(2)/extract.log | head; exit 1; }
	$$(call run_stage,$(1),$(2),$(4),run_eco,eco)

$(2)/final.stamp: $(2)/06_eco.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/corners.tcl flow/lib/report.tcl flow/lib/run_final.tcl \
		flow/$(1)/setup.tcl

$(2)/06_final.odb: $(2)/final.stamp
	$$(call run_stage,$(1),$(2),$(4),run_final,final)

$(2)/gds.stamp: $(2)/06_final.odb $(6) FORCE
	@$(STAMP) $$@ $$< $(6) flow/lib/kit.tcl flow/lib/stream_gds.tcl flow/lib/untimed_gds.py flow/$(1)/setup.tcl

$(2)/$(1).gds: $(2)/gds.stamp
	@echo "gds $(1)"
	@BLOCK=$(1) BUILD_DIR=$(2) BLOCK_GDS="$(6)" tclsh flow/lib/stream_gds.tcl > $(2)/gds.log 2>&1 \
		|| { grep -h "ERROR\|Error" $(2)/gds.log | head -20; exit 1; }
	@grep -h "^stage" $(2)/gds.log || true
endef

define run_stage
@echo "$(5) $(1)"
@BLOCK=$(1) BUILD_DIR=$(2) SDC_FILES="$(3)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) flow/lib/$(4).tcl > $(2)/$(5).log 2>&1 \
	|| { grep -h "check failed\|ERROR\|Error" $(2)/$(5).log | head -40; exit 1; }
@grep -h "^stage" $(2)/$(5).log || true
endef

$(eval $(call block_flow,quarry_slice,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),,))
$(eval $(call block_flow,quarry_mce,$(TOP),$(TOP_RTL),$(TOP_SDC),$(SLICE_VIEWS),$(SLICE)/quarry_slice.gds))

# abstract and timing views of the routed slice for the top, one corner a session
$(SLICE)/views.stamp: $(SLICE)/06_final.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SESSION) flow/lib/corners.tcl flow/lib/run_views.tcl flow/quarry_slice/setup.tcl

$(SLICE_VIEWS) &: $(SLICE)/views.stamp
	@echo "views quarry_slice"
	@for corner in SS TT FF; do \
		VIEW_CORNER=$$corner BLOCK=quarry_slice BUILD_DIR=$(SLICE) SDC_FILES="$(SLICE_SDC)" \
			$(OPENROAD) flow/lib/run_views.tcl > $(SLICE)/views_$$corner.log 2>&1 \
			|| { grep -h "ERROR\|Error" $(SLICE)/views_$$corner.log | head -20; exit 1; }; \
		grep -h "^stage" $(SLICE)/views_$$corner.log; \
	done

# abstract and timing views of the routed top, for the chip that places it
TOP_VIEWS := $(TOP)/quarry_mce.lib $(TOP)/quarry_mce_tt.lib $(TOP)/quarry_mce_ff.lib $(TOP)/quarry_mce.lef \
	$(TOP)/quarry_mce_clock_ss.txt $(TOP)/quarry_mce_clock_tt.txt $(TOP)/quarry_mce_clock_ff.txt

$(TOP)/views.stamp: $(TOP)/06_final.odb $(SLICE_VIEWS) FORCE
	@$(STAMP) $@ $< $(SLICE_VIEWS) $(TOP_SDC) $(SESSION) flow/lib/corners.tcl flow/lib/run_views.tcl flow/quarry_mce/setup.tcl

$(TOP_VIEWS) &: $(TOP)/views.stamp
	@echo "views quarry_mce"
	@for corner in SS TT FF; do \
		VIEW_CORNER=$$corner BLOCK=quarry_mce BUILD_DIR=$(TOP) SDC_FILES="$(TOP_SDC)" \
			$(OPENROAD) flow/lib/run_views.tcl > $(TOP)/views_$$corner.log 2>&1 \
			|| { grep -h "ERROR\|Error" $(TOP)/views_$$corner.log | head -20; exit 1; }; \
		grep -h "^stage" $(TOP)/views_$$corner.log; \
	done

views-top: $(TOP_VIEWS)

# hand-off set of each level: GDS, abstract, Liberty and SPEF by corner, netlist, SDC by mode
HANDOFF := build/handoff
.PHONY: handoff views-top
define handoff_block
	@mkdir -p $(HANDOFF)/$(1)
	@cp $(2)/$(1).gds $(2)/$(1).lef $(HANDOFF)/$(1)/
	@cp $(2)/$(1).lib $(HANDOFF)/$(1)/$(1)_ss.lib
	@cp $(2)/$(1)_tt.lib $(2)/$(1)_ff.lib $(HANDOFF)/$(1)/
	@cp $(2)/$(1)_ss.spef $(2)/$(1)_tt.spef $(2)/$(1)_ff.spef $(HANDOFF)/$(1)/
	@cp $(2)/$(1)_clock_ss.txt $(2)/$(1)_clock_tt.txt $(2)/$(1)_clock_ff.txt $(HANDOFF)/$(1)/
	@for mode in func shift mbist; do \
		HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF)/$(1) BLOCK=$(1) BUILD_DIR=$(2) SDC_FILES= \
			$(OPENROAD) flow/lib/run_handoff.tcl > $(HANDOFF)/$(1)_$$mode.log 2>&1 \
			|| { grep -h "ERROR\|Error" $(HANDOFF)/$(1)_$$mode.log | head; exit 1; }; \
		grep -h "^stage" $(HANDOFF)/$(1)_$$mode.log; \
	done
endef

handoff: final-slice final-top views-top
	$(call handoff_block,quarry_slice,$(SLICE))
	$(call handoff_block,quarry_mce,$(TOP))
	@ls $(HANDOFF)/quarry_slice $(HANDOFF)/quarry_mce

cts-slice: $(SLICE)/05_cts.odb
route-slice: $(SLICE)/06_route.odb
eco-slice: $(SLICE)/06_eco.odb
final-slice: $(SLICE)/06_final.odb $(SLICE)/quarry_slice.gds $(SLICE_VIEWS)
cts-top: $(TOP)/05_cts.odb
route-top: $(TOP)/06_route.odb
eco-top: $(TOP)/06_eco.odb
final-top: $(TOP)/06_final.odb $(TOP)/quarry_mce.gds

# both levels to GDS, the slice first since the top is built on its views
signoff-layouts:
	$(MAKE) final-slice
	$(MAKE) final-top

# every level from its RTL to GDS, the command at each level and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# floorplan and scan targets of the placed slice
CHECK := BLOCK=quarry_slice BUILD_DIR=$(SLICE) $(OPENROAD)

check-floorplan: $(SLICE)/04_place.odb
	@DATABASE=$< $(CHECK) scripts/check_floorplan.tcl | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This\|^Components"

# the same targets on the routed slice, where every cell of the tree and the repairs is in
ROUTED_SLICE ?= $(SLICE)/06_eco.odb

check-floorplan-routed: $(ROUTED_SLICE)
	@DATABASE=$< $(CHECK) scripts/check_floorplan.tcl | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This\|^Components"

check-floorplan-bad: $(SLICE)/04_place.odb
	@DATABASE=$< BAD_DATABASE=$(SLICE)/bad_floorplan.odb $(CHECK) scripts/check_floorplan_bad.tcl > $(SLICE)/bad_floorplan.log 2>&1
	@DATABASE=$(SLICE)/bad_floorplan.odb $(CHECK) scripts/check_floorplan.tcl > $(SLICE)/bad_check.log 2>&1; status=$$?; \
	grep "MISS\|check_floorplan" $(SLICE)/bad_check.log; \
	if [ $$status -ne 0 ] && grep -q "^MISS .* is R0, expected MY" $(SLICE)/bad_check.log; then \
		echo "check_floorplan rejected the bank turned R0, as it must"; \
	else \
		echo "check_floorplan did not reject the bank turned R0"; exit 1; \
	fi

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

# verification
.PHONY: bench model ci
bench:
	bash scripts/run_bench.sh

model:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

ci:
	bash scripts/ci.sh

# own checks
.PHONY: scan-sim scan-sim-bad four-state four-state-bad notify-latency notify-latency-bad
DFT := build/dft
NOTIFY_LATENCY := build/notify_latency
NOTIFY_LATENCY_FILES := tb/quarry_dirty_tracker_tb.sv rtl/quarry_dirty_tracker.sv rtl/quarry_sram_dirty_map.sv \
	macros/fakeregfile_128x64.v
NOTIFY_LATENCY_BUILD := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	--top-module quarry_dirty_tracker_tb -o quarry_dirty_tracker_tb

scan-sim:
	@bash scripts/scan_shift_sim.sh quarry_slice quarry_mce

# chains 0 and 1 of the slice trade their first flops
scan-sim-bad:
	@bash scripts/scan_shift_sim.sh --write-only quarry_slice
	@sed -e 's/\.SI(scan_in_buffer_0_net)/.SI(scan_in_buffer_swap)/' -e 's/\.SI(scan_in_buffer_1_net)/.SI(scan_in_buffer_0_net)/' \
		-e 's/\.SI(scan_in_buffer_swap)/.SI(scan_in_buffer_1_net)/' $(DFT)/quarry_slice/netlist.v > $(DFT)/quarry_slice/swapped.v
	@if cmp -s $(DFT)/quarry_slice/netlist.v $(DFT)/quarry_slice/swapped.v; then \
		echo "no scan_in_buffer nets at SI pins in $(DFT)/quarry_slice/netlist.v"; exit 1; \
	fi
	@bash scripts/scan_shift_sim.sh --netlist $(DFT)/quarry_slice/swapped.v quarry_slice > $(DFT)/scan_sim_bad.log 2>&1; status=$$?; \
	grep "chain\|simulation" $(DFT)/scan_sim_bad.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c "chain [01] .* FAIL (" $(DFT)/scan_sim_bad.log) -eq 2 ]; then \
		echo "scan shift simulation rejected the swapped chains, as it must"; \
	else \
		echo "scan shift simulation did not reject the swapped chains"; exit 1; \
	fi

four-state:
	@bash scripts/four_state_sim.sh

# drain_valid's register keeps its own value, so no reset reaches it
four-state-bad:
	@mkdir -p $(DFT)/four_state
	@cp $(TOP)/synth.v $(DFT)/four_state/synth_copy.v
	@sed '/DFFHQN[^ ]* drain_valid_reg (/,/);/ s/\.D([^)]*)/.D(drain_valid)/' $(DFT)/four_state/synth_copy.v \
		> $(DFT)/four_state/unreset_drain_valid.v
	@if cmp -s $(DFT)/four_state/synth_copy.v $(DFT)/four_state/unreset_drain_valid.v; then \
		echo "no drain_valid_reg in $(TOP)/synth.v"; exit 1; \
	fi
	@bash scripts/four_state_sim.sh --top-netlist $(DFT)/four_state/unreset_drain_valid.v > $(DFT)/four_state_bad.log 2>&1; \
	status=$$?; \
	grep "drain_valid\|^four-state" $(DFT)/four_state_bad.log; \
	if [ $$status -ne 0 ] && grep -q "drain_valid unknown" $(DFT)/four_state_bad.log; then \
		echo "four-state simulation rejected drain_valid without reset, as it must"; \
	else \
		echo "four-state simulation did not reject drain_valid without reset"; exit 1; \
	fi

notify-latency:
	@mkdir -p $(NOTIFY_LATENCY)
	@$(NOTIFY_LATENCY_BUILD) -Mdir $(NOTIFY_LATENCY)/obj $(NOTIFY_LATENCY_FILES) > $(NOTIFY_LATENCY)/build.log 2>&1 \
		|| { tail -20 $(NOTIFY_LATENCY)/build.log; exit 1; }
	@timeout 300 $(NOTIFY_LATENCY)/obj/quarry_dirty_tracker_tb > $(NOTIFY_LATENCY)/sim.log 2>&1; status=$$?; \
	grep "^FIGURE\|limits\|^FAIL\|^notify-latency\|%Error" $(NOTIFY_LATENCY)/sim.log; \
	if [ $$status -ne 0 ] || grep -q "^FAIL\|%Error" $(NOTIFY_LATENCY)/sim.log \
		|| [ "$$(grep -v '^- ' $(NOTIFY_LATENCY)/sim.log | tail -n 1)" != "notify-latency: pass" ]; then \
		echo "notify latency bench failed, see $(NOTIFY_LATENCY)/sim.log"; exit 1; \
	fi

# one register more on the notify path puts the walker's data a cycle past the specified three
notify-latency-bad:
	@mkdir -p $(NOTIFY_LATENCY)
	@$(NOTIFY_LATENCY_BUILD) -DLATE_NOTIFY -Mdir $(NOTIFY_LATENCY)/bad_obj $(NOTIFY_LATENCY_FILES) \
		> $(NOTIFY_LATENCY)/bad_build.log 2>&1 || { tail -20 $(NOTIFY_LATENCY)/bad_build.log; exit 1; }
	@timeout 300 $(NOTIFY_LATENCY)/bad_obj/quarry_dirty_tracker_tb > $(NOTIFY_LATENCY)/bad.log 2>&1; status=$$?; \
	grep "^FIGURE\|^FAIL notify_visible_cycles\|^notify-latency" $(NOTIFY_LATENCY)/bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL notify_visible_cycles [0-9]* above the specified 3" $(NOTIFY_LATENCY)/bad.log; then \
		echo "the notify latency bench rejected the late notifies, as it must"; \
	else \
		echo "the notify latency bench did not reject the late notifies"; exit 1; \
	fi

# per-rail drop maps at virus power from the sign-off of each level, on the scale of the level's share
IR_SIGNOFF ?= build/signoff

.PHONY: ir-maps
ir-maps:
	@for rail in VDD VSS; do \
		supply=0.63; [ $$rail = VSS ] && supply=0; \
		name=$$(echo $$rail | tr A-Z a-z); \
		python3 scripts/ir_map.py $(IR_SIGNOFF)/quarry_slice/ir/$$rail.voltage.csv runs/pictures/ir_final_slice_$$name.png \
			--supply $$supply --limit-mv 2.52 --um-per-pixel 0.5 || exit 1; \
		python3 scripts/ir_map.py $(IR_SIGNOFF)/quarry_mce/ir/$$rail.voltage.csv runs/pictures/ir_final_top_$$name.png \
			--supply $$supply --limit-mv 12.6 || exit 1; \
	done

# target checks
.PHONY: ir-split ir-split-bad flat-timing flat-timing-bad slvt-share slvt-share-bad sram-power sram-power-bad
TARGETS := build/targets
SLVT := $(TARGETS)/slvt

ir-split:
	@bash scripts/ir_split.sh --pictures runs/pictures

# four times the estimated slice power takes VDD, which passes at the estimate, over its limit
ir-split-bad:
	@mkdir -p $(TARGETS)
	@bash scripts/ir_split.sh --out $(TARGETS)/ir_split_bad --slice-power-mw 170 > $(TARGETS)/ir_split_bad.log 2>&1; \
	status=$$?; \
	grep "worst drop\|^FAIL" $(TARGETS)/ir_split_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL VDD worst drop" $(TARGETS)/ir_split_bad.log; then \
		echo "ir_split rejected four times the slice power, as it must"; \
	else \
		echo "ir_split did not reject four times the slice power"; exit 1; \
	fi

flat-timing:
	@bash scripts/flat_timing.sh

# a slice SPEF cut after its first net leaves the eight copies almost without parasitics
flat-timing-bad:
	@if [ ! -f $(TARGETS)/flat_timing/quarry_slice_ss.spef ]; then \
		echo "no slice SPEF in $(TARGETS)/flat_timing, run make flat-timing first"; exit 1; \
	fi
	@mkdir -p $(TARGETS)/flat_timing_bad
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(TARGETS)/flat_timing/quarry_slice_ss.spef > $(TARGETS)/flat_timing_bad/one_net.spef
	@bash scripts/flat_timing.sh --modes func --out $(TARGETS)/flat_timing_bad --slice-spef $(TARGETS)/flat_timing_bad/one_net.spef \
		> $(TARGETS)/flat_timing_bad.log 2>&1; \
	status=$$?; \
	grep "^FAIL" $(TARGETS)/flat_timing_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL [0-9]* drivers without parasitics" $(TARGETS)/flat_timing_bad.log; then \
		echo "flat_timing rejected the slice without parasitics, as it must"; \
	else \
		echo "flat_timing did not reject the slice without parasitics"; exit 1; \
	fi

# the final database of each level, or the placed one before it exists
slvt-share:
	@mkdir -p $(SLVT)
	@status=0; \
	for level in quarry_slice quarry_mce; do \
		database=build/$$level/06_final.odb; \
		[ -f $$database ] || database=build/$$level/04_place.odb; \
		if ! cp $$database $(SLVT)/$$level.odb 2>/dev/null; then \
			echo "FAIL $$database not found"; status=1; continue; \
		fi; \
		DATABASE=$(SLVT)/$$level.odb $(OPENROAD) scripts/slvt_share.tcl > $(SLVT)/$$level.log 2>&1 || status=1; \
		echo "$$database: $$(grep "^ok\|^FAIL" $(SLVT)/$$level.log)"; \
	done; \
	exit $$status

# the placed slice with every cell swapped for its SLVT twin
slvt-share-bad:
	@mkdir -p $(SLVT)
	@cp $(SLICE)/04_place.odb $(SLVT)/all_slvt.odb
	@printf '%s\n' 'read_db $(SLVT)/all_slvt.odb' \
		'foreach inst [[ord::get_db_block] getInsts] {' \
		'  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$$} [[$$inst getMaster] getName] _ASAP7_75t_SL]]' \
		'  if {$$twin ne "NULL"} {' '    $$inst swapMaster $$twin' '  }' '}' \
		'write_db $(SLVT)/all_slvt.odb' > $(SLVT)/all_slvt.tcl
	@$(OPENROAD) $(SLVT)/all_slvt.tcl > $(SLVT)/all_slvt.log 2>&1
	@DATABASE=$(SLVT)/all_slvt.odb $(OPENROAD) scripts/slvt_share.tcl > $(SLVT)/bad.log 2>&1; status=$$?; \
	grep "^ok\|^FAIL" $(SLVT)/bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL quarry_slice: .* SLVT of" $(SLVT)/bad.log; then \
		echo "slvt_share rejected the slice swapped to SLVT, as it must"; \
	else \
		echo "slvt_share did not reject the slice swapped to SLVT"; exit 1; \
	fi

sram-power:
	@python3 scripts/sram_power.py quarry_slice

# a bank at its Liberty power, with nothing added, lies under the 4 mW floor
sram-power-bad:
	@mkdir -p $(TARGETS)/sram_power_bad
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' instance cell internal_w switching_w leakage_w total_w \
		u_bank0.u_macro fakeram_256x128 0.002703 0.000045 0.000129 0.002877 \
		u_dirty_map.u_macro fakeregfile_128x64 0.005200 0.000200 0.000160 0.005560 \
		> $(TARGETS)/sram_power_bad/instances.tsv
	@printf '[power]\nmode = "func"\n' > $(TARGETS)/sram_power_bad/quarry_slice.toml
	@python3 scripts/sram_power.py --report $(TARGETS)/sram_power_bad/instances.tsv \
		--config $(TARGETS)/sram_power_bad/quarry_slice.toml > $(TARGETS)/sram_power_bad.log 2>&1; status=$$?; \
	cat $(TARGETS)/sram_power_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL quarry_slice: u_bank0.u_macro" $(TARGETS)/sram_power_bad.log \
		&& grep -q "^ok   quarry_slice: u_dirty_map.u_macro" $(TARGETS)/sram_power_bad.log; then \
		echo "sram_power rejected the bank under its floor, as it must"; \
	else \
		echo "sram_power did not reject the bank under its floor"; exit 1; \
	fi

# the top synthesized with the slice's RTL ports as its black box, for the early check in CI
.PHONY: synth-top-early
EARLY_TOP := build/quarry_mce_early
TOP_WITH_SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

synth-top-early:
	@mkdir -p $(EARLY_TOP)
	@SLICE_PORTS_ONLY=1 BLOCK=quarry_mce BUILD_DIR=$(EARLY_TOP) RTL_FILES="$(TOP_WITH_SLICE_RTL)" \
		$(YOSYS) -c flow/synth/synth.tcl > $(EARLY_TOP)/synth.log 2>&1 || { tail -20 $(EARLY_TOP)/synth.log; exit 1; }
	@cat $(EARLY_TOP)/synth_cells.txt

# insertion delay, skew and port-register spread of each level's routed netlist, one corner a session
.PHONY: clock-report
clock-report:
	@mkdir -p $(TARGETS)/clock_report
	@status=0; \
	for level in quarry_slice quarry_mce; do \
		for corner in SS TT FF; do \
			LEVEL=$$level CORNER=$$corner OUT_DIR=$(TARGETS)/clock_report sta -no_init -no_splash -exit -threads 4 \
				scripts/clock_report.tcl > $(TARGETS)/clock_report/$${level}_$$corner.log 2>&1 || status=1; \
			grep "^$$level \|^FAIL" $(TARGETS)/clock_report/$${level}_$$corner.log \
				|| { echo "FAIL $$level at $$corner: no figures, see $(TARGETS)/clock_report/$${level}_$$corner.log"; status=1; }; \
		done; \
	done; \
	exit $$status

# setup and hold of the top's paths between core_clk and cfg_clk, and the arrival difference at their pins
# that they tolerate, in every mode, one corner a session
.PHONY: clock-skew
clock-skew:
	@mkdir -p $(TARGETS)/clock_skew
	@status=0; \
	for mode in func shift mbist; do \
		for corner in SS TT FF; do \
			MODE=$$mode CORNER=$$corner OUT_DIR=$(TARGETS)/clock_skew sta -no_init -no_splash -exit -threads 4 \
				scripts/clock_skew.tcl > $(TARGETS)/clock_skew/$${mode}_$$corner.log 2>&1 || status=1; \
			grep "^$$mode \|^FAIL" $(TARGETS)/clock_skew/$${mode}_$$corner.log \
				|| { echo "FAIL $$mode at $$corner: no figures, see $(TARGETS)/clock_skew/$${mode}_$$corner.log"; status=1; }; \
		done; \
	done; \
	[ $$status -eq 0 ] && awk '/tolerated/ { late = (late == "" || $$6 < late) ? $$6 : late; early = (early == "" || $$9 < early) ? $$9 : early } \
		END { printf "quarry_mce tolerates cfg_clk up to %.1f ps late and %.1f ps early at its pin\n", late, early }' \
		$(TARGETS)/clock_skew/quarry_mce_*.txt; \
	exit $$status

# the bump table matches the outline, and every slice sees one bump pattern
.PHONY: bumps-check bumps-check-bad
bumps-check:
	@python3 scripts/bumps.py --check

# slices on a 140 um step leave the 50 um bump grid
bumps-check-bad:
	@rm -rf build/bumps_bad && mkdir -p build/bumps_bad
	@cp -r scripts flow signoff build/bumps_bad/
	@sed -i 's/^set slice_step 150.0/set slice_step 140.0/' build/bumps_bad/flow/quarry_mce/setup.tcl
	@python3 build/bumps_bad/scripts/bumps.py > build/bumps_bad/check.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL u_slice1 sees another bump pattern" build/bumps_bad/check.log; then \
		echo "bumps.py rejected slices off the bump grid, as it must"; \
	else \
		echo "bumps.py did not reject slices off the bump grid"; exit 1; \
	fi
