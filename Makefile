# milksnake build

NUM_THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow
SYNTH = $(BUILD)/synth
FLOW = $(BUILD)
KEYS = $(BUILD)/keys
EQUIVALENCE = $(BUILD)/equivalence
NETLIST = $(SYNTH)/milksnake.v
EARLY = $(BUILD)/early
BAD_CASE = $(BUILD)/cases

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include tools/tools.mk

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_FOLDERS = $(PLATFORM) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist
LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(firstword $(wildcard $(SRAM_FOLDERS:%=%/lib/$(macro)_slow_1p08V_125C.lib))))

.PHONY: synth floorplan global-place place equivalence early check-floorplan check-floorplan-bad picture clean ci bench

# Stamps by content
# Each stage has a key made of the hash of its own inputs and the key of the stage before it. The key
# file is rewritten only when the key changes, so a stage reruns when the content of its inputs
# changes, whatever their dates.
hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-32)
SECTIONS = design and kit|floorplan|macros|pins|power grid|scan|global placement|detailed placement and repair
section = $(shell awk '/^\# ($(SECTIONS))$$/ { inside = ($$0 == "\# $(1)") } inside' flow/settings.tcl | sha256sum | cut -c1-32)
chain = $(shell echo '$(1)' | sha256sum | cut -c1-32)
define stamp
$(shell mkdir -p $(KEYS); [ "$$(cat $(KEYS)/$(1) 2>/dev/null)" = "$(2)" ] || echo "$(2)" > $(KEYS)/$(1))$(KEYS)/$(1)
endef

SYNTH_KEY := $(call hash,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/milksnake.sdc)
FLOORPLAN_KEY := $(call chain,$(SYNTH_KEY) $(call hash,flow/common.tcl flow/floorplan.tcl) \
    $(call section,design and kit) $(call section,floorplan))
SCAN_SWAP_KEY := $(call chain,$(FLOORPLAN_KEY) $(call hash,flow/scan_swap.tcl))
MACROS_KEY := $(call chain,$(SCAN_SWAP_KEY) $(call hash,flow/macros.tcl) $(call section,macros))
PINS_KEY := $(call chain,$(MACROS_KEY) $(call hash,flow/pins.tcl) $(call section,pins))
PDN_KEY := $(call chain,$(PINS_KEY) $(call hash,flow/pdn.tcl) $(call section,power grid))
GLOBAL_KEY := $(call chain,$(PDN_KEY) $(call hash,flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl) \
    $(call section,scan) $(call section,global placement))
PLACE_KEY := $(call chain,$(GLOBAL_KEY) $(call hash,flow/place.tcl) $(call section,detailed placement and repair))

# synthesis
synth: $(NETLIST)

$(NETLIST): $(call stamp,synth,$(SYNTH_KEY))
	@mkdir -p $(SYNTH)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@start=$$(date +%s); \
	$(SYNTHESIS) $(SYNTH) $(NUM_THREADS) $(RTL_FILES) > $(SYNTH)/synth.log 2>&1 || { tail -30 $(SYNTH)/synth.log; exit 1; }; \
	cat $(SYNTH)/summary.rpt; \
	echo "synthesis took $$(( $$(date +%s) - start )) s"

# layout stages
floorplan: $(FLOW)/5_pdn.odb
global-place: $(FLOW)/6_global_place.odb
place: $(FLOW)/7_place.odb

$(FLOW)/1_floorplan.odb: $(call stamp,floorplan,$(FLOORPLAN_KEY)) $(NETLIST)
	$(call layout_stage,floorplan,$(FLOW)/logs/1_floorplan.log)

$(FLOW)/2_scan_swap.odb: $(call stamp,scan_swap,$(SCAN_SWAP_KEY)) $(FLOW)/1_floorplan.odb
	$(call layout_stage,scan_swap,$(FLOW)/logs/2_scan_swap.log)

$(FLOW)/3_macros.odb: $(call stamp,macros,$(MACROS_KEY)) $(FLOW)/2_scan_swap.odb
	$(call layout_stage,macros,$(FLOW)/logs/3_macros.log)

$(FLOW)/4_pins.odb: $(call stamp,pins,$(PINS_KEY)) $(FLOW)/3_macros.odb
	$(call layout_stage,pins,$(FLOW)/logs/4_pins.log)

$(FLOW)/5_pdn.odb: $(call stamp,pdn,$(PDN_KEY)) $(FLOW)/4_pins.odb
	$(call layout_stage,pdn,$(FLOW)/logs/5_pdn.log)

$(FLOW)/6_global_place.odb: $(call stamp,global_place,$(GLOBAL_KEY)) $(FLOW)/5_pdn.odb
	$(call layout_stage,global_place,$(FLOW)/logs/6_global_place.log)

$(FLOW)/7_place.odb: $(call stamp,place,$(PLACE_KEY)) $(FLOW)/6_global_place.odb
	$(call layout_stage,place,$(FLOW)/logs/7_place.log)

# equivalence of the placed netlist with the RTL
equivalence: $(FLOW)/7_place.odb
	$(call equivalence,$(FLOW)/7_place.v)

# constraints and taps on the placed design
early: $(FLOW)/7_place.odb
	signoff run signoff/milksnake.toml -j $(NUM_THREADS) --early $(FLOW)/7_place.def --out $(EARLY)

# floorplan and scan targets
check-floorplan: $(FLOW)/7_place.odb
	FLOORPLAN_DEF=$(FLOW)/1_floorplan.def PLACED_DEF=$(FLOW)/7_place.def \
	    openroad -threads $(NUM_THREADS) -no_splash -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a placed design with a pixel pin moved over a macro.
check-floorplan-bad: $(FLOW)/7_place.odb
	@mkdir -p $(BAD_CASE)
	PLACED_DEF=$(FLOW)/7_place.def BAD_DEF=$(BAD_CASE)/pin_over_macro.def \
	    openroad -threads $(NUM_THREADS) -no_splash -exit -no_init tests/cases/pin_over_macro.tcl > $(BAD_CASE)/pin_over_macro.log 2>&1
	@if FLOORPLAN_DEF=$(FLOW)/1_floorplan.def PLACED_DEF=$(BAD_CASE)/pin_over_macro.def \
	    openroad -threads $(NUM_THREADS) -no_splash -exit -no_init scripts/check_floorplan.tcl > $(BAD_CASE)/check.log 2>&1; then \
	    cat $(BAD_CASE)/check.log; echo "check-floorplan-bad: the check passed a pin over a macro"; exit 1; fi
	@grep -E 'FAIL .*over a macro' $(BAD_CASE)/check.log
	@echo "check-floorplan-bad: the check failed as it must"

# layout picture
picture: $(FLOW)/7_place.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW)/7_place.def PICTURE=runs/milksnake_placed.png \
	    openroad -threads $(NUM_THREADS) -no_splash -exit -no_init scripts/picture.tcl

# RTL, bench and lock checks of sign-off
bench:
	signoff run signoff/milksnake.toml -j $(NUM_THREADS) --only lock,design,bench --out $(BUILD)/bench

# Run every step of continuous integration, go on past a failure, and close with the count.
CI_STEPS = bench place equivalence early check-floorplan check-floorplan-bad
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
