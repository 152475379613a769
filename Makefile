export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD := openroad -exit -no_init -threads 4
YOSYS := yosys
STAMP := flow/lib/stamp.sh

SLICE := build/quarry_slice
TOP := build/quarry_mce

SLICE_RTL ?= $(shell tclsh flow/lib/rtl_files.tcl designs/quarry_slice.json)
TOP_RTL ?= $(shell tclsh flow/lib/rtl_files.tcl design.json designs/quarry_slice.json)
SLICE_SDC ?= constraints/quarry_slice.flow.sdc
TOP_SDC ?= constraints/quarry_mce.flow.sdc

SESSION := flow/lib/kit.tcl flow/lib/session.tcl flow/lib/query.tcl
SLICE_VIEWS := $(SLICE)/quarry_slice.lib $(SLICE)/quarry_slice.lef

.DELETE_ON_ERROR:
.PHONY: FORCE synth-slice gpl-slice place-slice views-slice synth-top gpl-top place-top \
	check-floorplan check-floorplan-bad clean-slice clean-top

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
		flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl

$(2)/02_floorplan.odb: $(2)/floorplan.stamp
	$$(call run_stage,$(1),$(2),$(4),run_floorplan,floorplan)

$(2)/gpl.stamp: $(2)/02_floorplan.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/checks.tcl flow/lib/run_gpl.tcl flow/$(1)/setup.tcl

$(2)/03_gpl.odb: $(2)/gpl.stamp
	$$(call run_stage,$(1),$(2),$(4),run_gpl,gpl)

$(2)/place.stamp: $(2)/03_gpl.odb $(5) FORCE
	@$(STAMP) $$@ $$< $(4) $(5) $(SESSION) flow/lib/report.tcl flow/lib/run_place.tcl flow/$(1)/setup.tcl

$(2)/04_place.odb: $(2)/place.stamp
	$$(call run_stage,$(1),$(2),$(4),run_place,place)
endef

define run_stage
@echo "$(5) $(1)"
@BLOCK=$(1) BUILD_DIR=$(2) SDC_FILES="$(3)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) flow/lib/$(4).tcl > $(2)/$(5).log 2>&1 \
	|| { grep -h "check failed\|ERROR\|Error" $(2)/$(5).log | head -40; exit 1; }
@grep -h "^stage" $(2)/$(5).log || true
endef

$(eval $(call block_flow,quarry_slice,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),))
$(eval $(call block_flow,quarry_mce,$(TOP),$(TOP_RTL),$(TOP_SDC),$(SLICE_VIEWS)))

# abstract and timing views of the placed slice for the top
$(SLICE)/views.stamp: $(SLICE)/04_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SDC) $(SESSION) flow/lib/run_views.tcl flow/quarry_slice/setup.tcl

$(SLICE_VIEWS) &: $(SLICE)/views.stamp
	$(call run_stage,quarry_slice,$(SLICE),$(SLICE_SDC),run_views,views)

# floorplan and scan targets of the placed slice
CHECK := BLOCK=quarry_slice BUILD_DIR=$(SLICE) $(OPENROAD)

check-floorplan: $(SLICE)/04_place.odb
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
