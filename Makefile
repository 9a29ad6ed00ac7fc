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
GDS = $(FLOW)/milksnake.gds
# The hand-off and the own checks of the final layout read VIEWS, revision A's layout by default.
VIEWS ?= $(FLOW)
VIEW_GDS = $(VIEWS)/milksnake.gds
FINAL_NETLIST = $(VIEWS)/12_final.v
CHECKS = $(BUILD)/checks
HANDOFF_ROOT = build/handoff
HANDOFF ?= $(HANDOFF_ROOT)/revision_a
CONFIG ?= signoff/milksnake.toml
LAYOUT_PICTURE ?= runs/milksnake_layout.png

# A speed grade builds in a folder of its own, with settings that follow flow/settings.tcl and override
# it, and with constraints that read constraints/milksnake.sdc at its own period.
GRADE_SETTINGS ?=
GRADE_SDC ?=
FLOW_SDC = $(or $(GRADE_SDC),constraints/milksnake.sdc)
SDC_FILES = constraints/milksnake.sdc $(GRADE_SDC)
ifneq ($(GRADE_SETTINGS),)
export GRADE_SETTINGS
endif

SHELL = /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS = -o pipefail -c

include tools/tools.mk

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_FOLDERS = $(PLATFORM) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist
LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(firstword $(wildcard $(SRAM_FOLDERS:%=%/lib/$(macro)_slow_1p08V_125C.lib))))
LEF_VIEWS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS),$(firstword $(wildcard $(SRAM_FOLDERS:%=%/lef/$(macro).lef))))
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v $(MACROS:%=$(SRAM_VERILOG)/%.v) \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GDS_VIEWS = $(PLATFORM)/gds/sg13g2_stdcell.gds \
    $(foreach macro,$(MACROS),$(firstword $(wildcard $(SRAM_FOLDERS:%=%/gds/$(macro).gds))))

.PHONY: synth floorplan global-place place equivalence early check-floorplan check-floorplan-bad picture clean ci bench \
    cts global-route guides antennas route final gds floorplan-record clock-tree-check clock-tree-check-bad scan-shift scan-shift-bad \
    reset-check reset-check-bad gds-check gds-check-bad layout-picture signoff handoff

# Stamps by content
# Each stage has a key made of the hash of its own inputs and the key of the stage before it. The key
# file is rewritten only when the key changes, so a stage reruns when the content of its inputs
# changes, whatever their dates.
hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-32)
PLACE_SECTIONS = design and kit|floorplan|macros|pins|power grid|scan|global placement|detailed placement and repair
ROUTE_SECTIONS = clock tree|global routing|detailed routing|metal-only eco
SECTIONS = $(PLACE_SECTIONS)|$(ROUTE_SECTIONS)
# Compare the header's text after "# ", because awk variants differ in how they read an escaped "#" in a string.
section = $(shell awk '/^\# ($(SECTIONS))$$/ { inside = (substr($$0, 3) == "$(1)") } inside' flow/settings.tcl $(GRADE_SETTINGS) \
    | sha256sum | cut -c1-32)
chain = $(shell echo '$(1)' | sha256sum | cut -c1-32)
define stamp
$(shell mkdir -p $(KEYS); [ "$$(cat $(KEYS)/$(1) 2>/dev/null)" = "$(2)" ] || echo "$(2)" > $(KEYS)/$(1))$(KEYS)/$(1)
endef

SYNTH_KEY := $(call hash,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES))
FLOORPLAN_KEY := $(call chain,$(SYNTH_KEY) $(call hash,flow/common.tcl flow/floorplan.tcl) \
    $(call section,design and kit) $(call section,floorplan))
SCAN_SWAP_KEY := $(call chain,$(FLOORPLAN_KEY) $(call hash,flow/scan_swap.tcl))
MACROS_KEY := $(call chain,$(SCAN_SWAP_KEY) $(call hash,flow/macros.tcl) $(call section,macros))
PINS_KEY := $(call chain,$(MACROS_KEY) $(call hash,flow/pins.tcl) $(call section,pins))
PDN_KEY := $(call chain,$(PINS_KEY) $(call hash,flow/pdn.tcl) $(call section,power grid))
GLOBAL_KEY := $(call chain,$(PDN_KEY) $(call hash,flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/template_columns.tcl flow/template_region.tcl flow/crossing_region.tcl) \
    $(call section,scan) $(call section,global placement))
PLACE_KEY := $(call chain,$(GLOBAL_KEY) $(call hash,flow/place.tcl) $(call section,detailed placement and repair))
CTS_KEY := $(call chain,$(PLACE_KEY) $(call hash,flow/cts.tcl flow/gate_clones.tcl flow/tree_resize.tcl flow/macro_clock.tcl $(SDC_FILES) tools/layout_hooks.tcl) \
    $(call section,clock tree))
GLOBAL_ROUTE_KEY := $(call chain,$(CTS_KEY) $(call hash,flow/global_route.tcl flow/clock_split.tcl flow/tree_resize.tcl) $(call section,global routing))
GUIDES_KEY := $(call chain,$(GLOBAL_ROUTE_KEY) $(call hash,flow/write_guides.tcl))
ANTENNAS_KEY := $(call chain,$(GLOBAL_ROUTE_KEY) $(call hash,flow/antennas.tcl))
ROUTE_KEY := $(call chain,$(ANTENNAS_KEY) $(call hash,flow/route.tcl) $(call section,detailed routing))
FINAL_KEY := $(call chain,$(ROUTE_KEY) $(call hash,flow/final.tcl))
GDS_KEY := $(call chain,$(FINAL_KEY) $(call hash,flow/gds.py))
HANDOFF_BASE_KEY ?= $(GDS_KEY)
HANDOFF_KEY := $(call chain,$(HANDOFF_BASE_KEY) $(call hash,flow/handoff_abstract.tcl flow/handoff_corner.tcl \
    flow/handoff_constraints.tcl constraints/func.sdc constraints/shift.sdc))

# synthesis
synth: $(NETLIST)

$(NETLIST): $(call stamp,synth,$(SYNTH_KEY))
	@mkdir -p $(SYNTH)
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@start=$$(date +%s); \
	FLOW_SDC=$(FLOW_SDC) $(SYNTHESIS) $(SYNTH) $(NUM_THREADS) $(RTL_FILES) > $(SYNTH)/synth.log 2>&1 || { tail -30 $(SYNTH)/synth.log; exit 1; }; \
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

# clock tree, routing and final views, none of them in CI
cts: $(FLOW)/8_cts.odb
global-route: $(FLOW)/9_global_route.odb
antennas: $(FLOW)/10_antennas.odb
route: $(FLOW)/11_route.odb
final: $(FLOW)/12_final.odb
gds: $(GDS)

$(FLOW)/8_cts.odb: $(call stamp,cts,$(CTS_KEY)) $(FLOW)/7_place.odb
	$(call layout_stage,cts,$(FLOW)/logs/8_cts.log)

$(FLOW)/9_global_route.odb: $(call stamp,global_route,$(GLOBAL_ROUTE_KEY)) $(FLOW)/8_cts.odb
	$(call layout_stage,global_route,$(FLOW)/logs/9_global_route.log)

# route guides of the global route, for the floorplan record
guides: $(FLOW)/9_global_route.guide

$(FLOW)/9_global_route.guide: $(call stamp,guides,$(GUIDES_KEY)) $(FLOW)/9_global_route.odb
	$(call layout_stage,write_guides,$(FLOW)/logs/9_guides.log)

$(FLOW)/10_antennas.odb: $(call stamp,antennas,$(ANTENNAS_KEY)) $(FLOW)/9_global_route.odb
	$(call layout_stage,antennas,$(FLOW)/logs/10_antennas.log)

$(FLOW)/11_route.odb: $(call stamp,route,$(ROUTE_KEY)) $(FLOW)/10_antennas.odb
	$(call layout_stage,route,$(FLOW)/logs/11_route.log)

$(FLOW)/12_final.odb: $(call stamp,final,$(FINAL_KEY)) $(FLOW)/11_route.odb
	$(call layout_stage,final,$(FLOW)/logs/12_final.log)

# Merge the cells' layouts into a routed design: $(call gds_merge,folder).
define gds_merge
	@echo "layout: gds in $(1)"
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd def_file=$(1)/12_final.def -rd gds=$(1)/milksnake.gds -rd tech=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEF_VIEWS)" -rd cells="$(GDS_VIEWS)" > $(1)/logs/13_gds.log 2>&1 \
	    || { tail -20 $(1)/logs/13_gds.log; echo "layout: gds failed, see $(1)/logs/13_gds.log"; exit 1; }; \
	tail -3 $(1)/logs/13_gds.log; \
	echo "layout: gds took $$(( $$(date +%s) - start )) s"
endef

$(GDS): $(call stamp,gds,$(GDS_KEY)) $(FLOW)/12_final.odb
	$(call gds_merge,$(FLOW))

# hand-off views
# make handoff writes revision A's views, then revision B's from the ECO's layout, then the 140 MHz grade's,
# then revision C's from the metal-only ECO's layout, then the compact derivative's and the low-power
# derivative's, each to a folder of its own.
handoff:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory eco-gds
	@$(REVISION_B_VIEWS) handoff-views
	@$(MAKE) --no-print-directory grade-handoff-views
	@$(MAKE) --no-print-directory metal-gds
	@$(REVISION_C_VIEWS) handoff-views
	@$(MAKE) --no-print-directory compact-handoff-views
	@$(MAKE) --no-print-directory lp-handoff-views

VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
handoff-views: $(HANDOFF)/milksnake.gds $(HANDOFF)/milksnake.lef $(HANDOFF)/milksnake.v \
    $(VIEW_CORNERS:%=$(HANDOFF)/milksnake_%.lib) $(VIEW_CORNERS:%=$(HANDOFF)/milksnake_%.spef) \
    $(VIEW_MODES:%=$(HANDOFF)/milksnake_%.sdc)
	@echo "handoff: views in $(HANDOFF)"

$(HANDOFF)/milksnake.gds: $(call stamp,$(subst /,_,$(HANDOFF)),$(HANDOFF_KEY)) $(VIEW_GDS)
	@mkdir -p $(@D)
	@echo "handoff: gds"
	@cp $(VIEW_GDS) $@

$(HANDOFF)/milksnake.v: $(call stamp,$(subst /,_,$(HANDOFF)),$(HANDOFF_KEY)) $(VIEWS)/12_final.odb
	@mkdir -p $(@D)
	@echo "handoff: netlist"
	@cp $(FINAL_NETLIST) $@

$(HANDOFF)/milksnake.lef: $(call stamp,$(subst /,_,$(HANDOFF)),$(HANDOFF_KEY)) $(VIEWS)/12_final.odb
	$(call layout_stage,handoff_abstract,$(HANDOFF)/logs/abstract.log,HANDOFF_DIR=$(HANDOFF) VIEW_DIR=$(VIEWS))

# Write each corner's timing model and parasitics in a session of its own.
$(HANDOFF)/milksnake_%.lib $(HANDOFF)/milksnake_%.spef: $(call stamp,$(subst /,_,$(HANDOFF)),$(HANDOFF_KEY)) $(VIEWS)/12_final.odb
	$(call layout_stage,handoff_corner,$(HANDOFF)/logs/corner_$*.log,HANDOFF_DIR=$(HANDOFF) VIEW_DIR=$(VIEWS) VIEW_CORNER=$*)

# The port budgets of each mode count from the clock arrivals of the slow and the fast corner.
$(HANDOFF)/milksnake_%.sdc: $(call stamp,$(subst /,_,$(HANDOFF)),$(HANDOFF_KEY)) $(HANDOFF)/milksnake_slow_1p08V_125C.spef \
    $(HANDOFF)/milksnake_fast_1p32V_m40C.spef
	$(call layout_stage,handoff_constraints,$(HANDOFF)/logs/constraints_$*.log,HANDOFF_DIR=$(HANDOFF) VIEW_DIR=$(VIEWS) VIEW_MODE=$*)

# Measure the clock trees and the SRAM read-data loads at every corner and mode of the final layout.
# The check runs in OpenROAD, because the layout tool's extraction reads more wire capacitance and moves
# the figures (tools/README.rst).
CLOCK_TREE_LIMITS ?= scripts/clock_tree_limits.tcl
clock-tree-check: $(VIEWS)/12_final.odb
	@$(MAKE) --no-print-directory clock-tree-extraction
	@failed=0; \
	for mode in func shift; do for corner in slow typ fast; do \
	    MODE=$$mode MODE_SDC=constraints/$${mode}$(MODE_SDC_SUFFIX).sdc CORNER=$$corner FINAL_DEF=$(VIEWS)/12_final.def SPEF=$(CHECKS)/milksnake.spef LIMITS=$(CLOCK_TREE_LIMITS) \
	        openroad -threads $(NUM_THREADS) -no_splash -exit -no_init scripts/clock_tree_check.tcl \
	        > $(CHECKS)/clock_tree_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL)|sinks|slew|load|parasitics' $(CHECKS)/clock_tree_$${mode}_$$corner.log; \
	done; done; \
	[ $$failed -eq 0 ] || { echo "clock-tree-check: failed"; exit 1; }

# The check's extraction at nominal RC, keyed like the flow's stages to content: the DEF, the views that
# the extraction reads, its script and the tool's version. The key is computed when the target runs, as
# the DEF may have been rebuilt in the same make, and the SPEF and its scaled copies are made again
# whenever it differs from the key written beside them.
EXTRACTION_VIEWS = $(LEF_VIEWS) $(PLATFORM)/rcx_patterns.rules scripts/clock_tree_extract.tcl scripts/read_views.tcl \
    flow/settings.tcl
.PHONY: clock-tree-extraction clock-tree-extraction-stale
clock-tree-extraction:
	@mkdir -p $(CHECKS)
	@key=$$( { sha256sum < $(VIEWS)/12_final.def && cat $(EXTRACTION_VIEWS) | sha256sum \
	    && openroad -version && sha256sum < "$$(readlink -f "$$(command -v openroad)")"; } \
	    | sha256sum | cut -c1-32 ) || { echo "clock-tree-extraction: no key for $(VIEWS)/12_final.def"; exit 1; }; \
	if [ -f $(CHECKS)/milksnake.spef ] && [ "$$(cat $(CHECKS)/milksnake.spef.key 2>/dev/null)" = "$$key" ]; then \
	    echo "clock-tree-extraction: $(CHECKS)/milksnake.spef is the extraction of $(VIEWS)/12_final.def (key $$key)"; \
	else \
	    rm -f $(CHECKS)/milksnake.spef.key $(CHECKS)/milksnake.spef $(CHECKS)/milksnake_slow.spef \
	        $(CHECKS)/milksnake_typ.spef $(CHECKS)/milksnake_fast.spef; \
	    FINAL_DEF=$(VIEWS)/12_final.def SPEF=$(CHECKS)/milksnake.spef \
	        openroad -threads $(NUM_THREADS) -no_splash -exit -no_init scripts/clock_tree_extract.tcl \
	        > $(CHECKS)/clock_tree_extraction.log 2>&1 \
	        || { tail -20 $(CHECKS)/clock_tree_extraction.log; echo "clock-tree-extraction: failed"; exit 1; }; \
	    [ -s $(CHECKS)/milksnake.spef ] || { echo "clock-tree-extraction: no SPEF written"; exit 1; }; \
	    echo "$$key" > $(CHECKS)/milksnake.spef.key; \
	    echo "clock-tree-extraction: extracted $(VIEWS)/12_final.def (key $$key)"; \
	fi

# A stale SPEF beside a changed DEF must be extracted again, whatever the dates, and an unchanged DEF
# with a new date must not be (tests/cases/stale_extraction.sh).
clock-tree-extraction-stale: $(VIEWS)/12_final.odb
	OUT=$(BAD_CASE)/stale_extraction DEF=$(VIEWS)/12_final.def NUM_THREADS=$(NUM_THREADS) \
	    sh tests/cases/stale_extraction.sh

# The check must fail on limits that the trees and the read-data nets cannot meet, on each limit.
clock-tree-check-bad: $(VIEWS)/12_final.odb
	@mkdir -p $(BAD_CASE)
	@if $(MAKE) --no-print-directory clock-tree-check CLOCK_TREE_LIMITS=tests/cases/clock_tree_tight_limits.tcl \
	    CHECKS=$(BAD_CASE) > $(BAD_CASE)/clock_tree.log 2>&1; then \
	    cat $(BAD_CASE)/clock_tree.log; echo "clock-tree-check-bad: the check passed the tight limits"; exit 1; fi
	@for limit in insertion skew slew 'read-data load'; do \
	    grep -m 1 "^FAIL .*$$limit" $(BAD_CASE)/clock_tree.log \
	        || { echo "clock-tree-check-bad: no failure on the $$limit limit"; exit 1; }; \
	done
	@echo "clock-tree-check-bad: the check failed as it must"

# Shift a pattern through every scan chain of the final netlist.
scan-shift: $(VIEWS)/12_final.odb
	$(call netlist_simulation,$(FINAL_NETLIST),tests/scan_shift_tb.sv,scan_shift_tb,$(CHECKS)/scan_shift.log)

# The shift must fail on a netlist with one chain cut.
scan-shift-bad: $(VIEWS)/12_final.odb
	@mkdir -p $(BAD_CASE)
	@perl tests/cases/scan_chain_cut.pl < $(FINAL_NETLIST) > $(BAD_CASE)/scan_chain_cut.v
	@if $(MAKE) --no-print-directory scan-shift FINAL_NETLIST=$(BAD_CASE)/scan_chain_cut.v CHECKS=$(BAD_CASE) \
	    > $(BAD_CASE)/scan_shift_make.log 2>&1; then \
	    cat $(BAD_CASE)/scan_shift_make.log; echo "scan-shift-bad: the shift passed a cut chain"; exit 1; fi
	@grep FAIL $(BAD_CASE)/scan_shift.log
	@echo "scan-shift-bad: the shift failed as it must"

# Check that no control output is unknown after reset in the final netlist.
reset-check: $(VIEWS)/12_final.odb
	$(call netlist_simulation,$(FINAL_NETLIST),tests/reset_x_tb.sv,reset_x_tb,$(CHECKS)/reset_x.log)

# The check must fail on a netlist whose AXI slave is never reset.
reset-check-bad: $(VIEWS)/12_final.odb
	@mkdir -p $(BAD_CASE)
	@perl tests/cases/axi_slave_no_reset.pl < $(FINAL_NETLIST) > $(BAD_CASE)/axi_slave_no_reset.v
	@if $(MAKE) --no-print-directory reset-check FINAL_NETLIST=$(BAD_CASE)/axi_slave_no_reset.v CHECKS=$(BAD_CASE) \
	    > $(BAD_CASE)/reset_x_make.log 2>&1; then \
	    cat $(BAD_CASE)/reset_x_make.log; echo "reset-check-bad: the check passed an AXI slave without reset"; exit 1; fi
	@grep -m 3 FAIL $(BAD_CASE)/reset_x.log
	@echo "reset-check-bad: the check failed as it must"

# Check that the GDS leaves TopMetal2 to the chip, and that the supply straps of the GDS and the abstract
# are wide enough for the chip's TopVia2.
ABSTRACT ?= $(HANDOFF)/milksnake.lef
gds-check: $(VIEW_GDS) $(ABSTRACT)
	klayout -b -r scripts/check_gds.py -rd gds=$(VIEW_GDS) -rd abstract=$(ABSTRACT)

# The check must fail on the GDS with two TopMetal2 straps 3 um apart, and on the GDS and abstract with
# one supply strap narrowed to 1.64 um.
gds-check-bad: $(VIEW_GDS) $(ABSTRACT)
	@mkdir -p $(BAD_CASE)
	@klayout -b -r tests/cases/gds_topmetal2.py -rd gds=$(VIEW_GDS) -rd bad_gds=$(BAD_CASE)/topmetal2.gds
	@if klayout -b -r scripts/check_gds.py -rd gds=$(BAD_CASE)/topmetal2.gds -rd abstract=$(ABSTRACT) \
	    > $(BAD_CASE)/gds_check.log 2>&1; then \
	    cat $(BAD_CASE)/gds_check.log; echo "gds-check-bad: the check passed TopMetal2 straps"; exit 1; fi
	@grep -E '^FAIL (.*TopMetal2|TM2)' $(BAD_CASE)/gds_check.log \
	    || { echo "gds-check-bad: no TopMetal2 failure"; exit 1; }
	@klayout -b -r tests/cases/topmetal1_narrow.py -rd gds=$(VIEW_GDS) -rd abstract=$(ABSTRACT) \
	    -rd bad_gds=$(BAD_CASE)/topmetal1_narrow.gds -rd bad_abstract=$(BAD_CASE)/topmetal1_narrow.lef \
	    -rd expected=$(BAD_CASE)/topmetal1_narrow.txt
	@if klayout -b -r scripts/check_gds.py -rd gds=$(BAD_CASE)/topmetal1_narrow.gds \
	    -rd abstract=$(BAD_CASE)/topmetal1_narrow.lef > $(BAD_CASE)/topmetal1_check.log 2>&1; then \
	    cat $(BAD_CASE)/topmetal1_check.log; echo "gds-check-bad: the check passed a narrow supply strap"; exit 1; fi
	@while read -r line; do \
	    grep -F "FAIL $$line" $(BAD_CASE)/topmetal1_check.log \
	        || { echo "gds-check-bad: the check missed $$line"; exit 1; }; \
	done < $(BAD_CASE)/topmetal1_narrow.txt
	@echo "gds-check-bad: the check failed as it must"

# Feed points of the static IR drop: the crossings of the chip's TopMetal2 straps with the block's TopMetal1
# straps, placed worst within the integration notes' pitch (scripts/feed_points.tcl). FEED is generated
# from the final DEF, committed, and included by the configuration.
FEED ?= signoff/feed/milksnake.toml
.PHONY: feed-points feed-points-check feed-points-check-bad
feed-points: $(VIEWS)/12_final.odb
	@mkdir -p $(dir $(FEED))
	FINAL_DEF=$(VIEWS)/12_final.def OUTPUT=$(FEED) openroad -no_splash -exit -no_init scripts/feed_points.tcl \
	    | grep -E '^(VDD|VSS|wrote|FAIL)'

# The committed feed points must be those that the final layout gives.
FEED_CHECK_INPUT ?= $(FEED)
feed-points-check: $(VIEWS)/12_final.odb
	@mkdir -p $(CHECKS)
	@FINAL_DEF=$(VIEWS)/12_final.def OUTPUT=$(CHECKS)/feed_points.toml \
	    openroad -no_splash -exit -no_init scripts/feed_points.tcl > $(CHECKS)/feed_points.log 2>&1 \
	    || { cat $(CHECKS)/feed_points.log; echo "FAIL: the feed points of $(VIEWS)/12_final.def were not written"; exit 1; }
	@grep -E '^(VDD|VSS):' $(CHECKS)/feed_points.log | cut -c1-60
	@if diff $(FEED_CHECK_INPUT) $(CHECKS)/feed_points.toml > $(CHECKS)/feed_points.diff; then \
	    echo "PASS: $(FEED_CHECK_INPUT) holds the $$(grep -c "^ *\[\"TopMetal1\"" $(CHECKS)/feed_points.toml) feed points of $(VIEWS)/12_final.def"; \
	else head -5 $(CHECKS)/feed_points.diff; \
	    echo "FAIL: $(FEED_CHECK_INPUT) differs from the feed points of $(VIEWS)/12_final.def"; exit 1; fi

# The check must fail on a copy with one feed point moved 10 um north.
feed-points-check-bad: $(VIEWS)/12_final.odb
	@mkdir -p $(BAD_CASE)
	@perl tests/cases/feed_point_moved.pl < $(FEED) > $(BAD_CASE)/feed_point_moved.toml
	@if $(MAKE) --no-print-directory feed-points-check FEED_CHECK_INPUT=$(BAD_CASE)/feed_point_moved.toml CHECKS=$(BAD_CASE) \
	    > $(BAD_CASE)/feed_points_check.log 2>&1; then \
	    cat $(BAD_CASE)/feed_points_check.log; echo "feed-points-check-bad: the check passed a moved feed point"; exit 1; fi
	@grep '^FAIL' $(BAD_CASE)/feed_points_check.log
	@echo "feed-points-check-bad: the check failed as it must"

# List the spare cells of a stage's layout, the final one by default, with their distances to the
# registers that a metal-only change reaches, and print the summary.
SPARE_STAGE ?= 12_final
.PHONY: spare-report
spare-report: $(FLOW)/$(SPARE_STAGE).odb
	@mkdir -p $(FLOW)/reports
	@python3 scripts/spare_report.py --output $(FLOW)/reports/spares.txt $(FLOW)/$(SPARE_STAGE).def $(LEF_VIEWS)

# layout picture of the routed design
layout-picture: $(FLOW)/12_final.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW)/12_final.def PICTURE=$(LAYOUT_PICTURE) ROUTES=1 \
	    openroad -threads $(NUM_THREADS) -no_splash -exit -no_init scripts/picture.tcl

# Rebuild revisions A, B and C, the 140 MHz grade, the compact derivative and the low-power derivative from
# the sources, run each whole sign-off and then the project's own checks. The experiments under exp/ stay.
OWN_CHECKS = check-floorplan check-floorplan-bad clock-tree-check clock-tree-check-bad clock-tree-extraction-stale \
    scan-shift scan-shift-bad reset-check reset-check-bad gds-check gds-check-bad feed-points-check feed-points-check-bad \
    table-inputs-check table-inputs-check-bad
ECO_CHECKS = eco-unchanged eco-unchanged-bad eco-equivalence eco-equivalence-bad $(ECO_VIEW_CHECKS:%=eco-%)
METAL_CHECKS = metal-unchanged metal-unchanged-bad metal-equivalence-bad metal-equivalence-bad-read metal-bench-bad \
    $(METAL_VIEW_CHECKS:%=metal-%)
signoff:
	find $(BUILD) -mindepth 1 -maxdepth 1 ! -name exp -exec rm -rf {} +
	rm -rf $(REVISION_B) $(REVISION_B_BUILD) $(REVISION_C) $(HANDOFF_ROOT) $(GRADE_BUILD) $(COMPACT_BUILD) $(LP_BUILD)
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco-gds
	$(MAKE) --no-print-directory grade-gds
	$(MAKE) --no-print-directory metal-gds
	$(MAKE) --no-print-directory compact-gds
	$(MAKE) --no-print-directory lp-gds
	md5sum $(FLOW)/12_final.def $(ECO_FLOW)/12_final.def $(GRADE_BUILD)/12_final.def $(METAL_FLOW)/12_final.def \
	    $(COMPACT_BUILD)/12_final.def $(LP_BUILD)/12_final.def
	@passed=0; failed=0; listed=0; \
	for revision in a b 140 c compact lp; do \
	    if [ $$revision = a ]; then config=signoff/milksnake.toml; out=$(BUILD); checks="$(OWN_CHECKS)"; \
	    elif [ $$revision = b ]; then config=signoff/milksnake_eco.toml; out=$(REVISION_B_BUILD); checks="$(ECO_CHECKS)"; \
	    elif [ $$revision = c ]; then config=signoff/milksnake_metal.toml; out=$(REVISION_C); checks="$(METAL_CHECKS)"; \
	    elif [ $$revision = compact ]; then config=signoff/milksnake_compact.toml; out=$(COMPACT_BUILD); \
	        checks="$(COMPACT_CHECKS:%=compact-%)"; \
	    elif [ $$revision = lp ]; then config=signoff/milksnake_lp.toml; out=$(LP_BUILD); \
	        checks="$(LP_CHECKS:%=lp-%)"; \
	    else config=signoff/milksnake_140.toml; out=$(GRADE_BUILD); checks="$(OWN_CHECKS:%=grade-%)"; fi; \
	    echo "signoff: whole run of $$config"; \
	    if signoff run $$config -j $(NUM_THREADS) --out $$out/signoff > $$out/signoff.log 2>&1 \
	        && grep -q '^SIGNOFF PASS' $$out/signoff.log; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$config is not SIGNOFF PASS"; fi; \
	    tail -3 $$out/signoff.log; \
	    for check in $$checks; do \
	        echo "signoff: $$check"; \
	        if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "signoff: $$check failed"; \
	            if row=$$(grep -E "^$$check[[:space:]]" signoff/pending 2>/dev/null); then \
	                listed=$$((listed + 1)); echo "signoff: $$check is listed in signoff/pending: $${row#$$check}"; fi; fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed, $$listed of them listed in signoff/pending"; \
	[ $$failed -eq 0 ]

# equivalence of the placed netlist with the RTL
equivalence: $(FLOW)/7_place.odb
	$(call equivalence,$(FLOW)/7_place.v)

# constraints and taps on the placed design
early: $(FLOW)/7_place.odb
	signoff run $(CONFIG) -j $(NUM_THREADS) --early $(FLOW)/7_place.def --out $(EARLY)

# floorplan and scan targets
check-floorplan: $(FLOW)/7_place.odb
	FLOORPLAN_DEF=$(FLOW)/1_floorplan.def PLACED_DEF=$(FLOW)/7_place.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl

# The check must fail on a placed design with a pixel pin moved over a macro.
check-floorplan-bad: $(FLOW)/7_place.odb
	@mkdir -p $(BAD_CASE)
	PLACED_DEF=$(FLOW)/7_place.def BAD_DEF=$(BAD_CASE)/pin_over_macro.def \
	    $(LAYOUT_CHECK) tests/cases/pin_over_macro.tcl > $(BAD_CASE)/pin_over_macro.log 2>&1
	@if FLOORPLAN_DEF=$(FLOW)/1_floorplan.def PLACED_DEF=$(BAD_CASE)/pin_over_macro.def \
	    $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(BAD_CASE)/check.log 2>&1; then \
	    cat $(BAD_CASE)/check.log; echo "check-floorplan-bad: the check passed a pin over a macro"; exit 1; fi
	@grep -E 'FAIL .*over a macro' $(BAD_CASE)/check.log
	@echo "check-floorplan-bad: the check failed as it must"

# Region densities, the nets across the channels and cuts, and the congestion picture, from the global route.
CONGESTION_PICTURE ?= runs/milksnake_congestion.png
floorplan-record: $(FLOW)/9_global_route.guide
	@mkdir -p $(FLOW)/reports
	python3 scripts/floorplan_record.py --def $(FLOW)/9_global_route.def --placed-def $(FLOW)/7_place.def \
	    --guides $(FLOW)/9_global_route.guide \
	    --log $(FLOW)/logs/9_global_route.log --settings flow/settings.tcl $(GRADE_SETTINGS) \
	    --report $(FLOW)/reports/floorplan_record.txt --picture $(CONGESTION_PICTURE) $(LEF_VIEWS)

# layout picture
PLACED_PICTURE ?= runs/milksnake_placed.png
picture: $(FLOW)/7_place.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW)/7_place.def PICTURE=$(PLACED_PICTURE) \
	    openroad -threads $(NUM_THREADS) -no_splash -exit -no_init scripts/picture.tcl

# Revision B sources
# The patches in eco/ apply to a copy of the RTL, model, bench and design file. The copy's design file
# names its files from the project's root, as sign-off reads it.
REVISION_B = build/revision_b
REVISION_B_PATCHES = eco/revision_b.patch eco/revision_b_bench.patch
REVISION_B_KEY := $(call hash,$(DESIGN_JSON) $(RTL_FILES) $(wildcard model/* tb/*) $(REVISION_B_PATCHES))
.PHONY: revision-b-sources
revision-b-sources: $(REVISION_B)/design.json

$(REVISION_B)/design.json: $(call stamp,revision_b_sources,$(REVISION_B_KEY))
	@rm -rf $(REVISION_B)/src && mkdir -p $(REVISION_B)/src
	@cp -r rtl model tb $(DESIGN_JSON) $(REVISION_B)/src/
	@for patch in $(REVISION_B_PATCHES); do \
	    echo "revision b: $$patch"; \
	    patch -s -p1 -d $(REVISION_B)/src < $$patch || exit 1; \
	done
	@jq --arg root $(REVISION_B)/src/ '.files |= map($$root + .) | .bench.files |= map($$root + .) | .bench.inc |= map($$root + .) | .model = $$root + .model' $(REVISION_B)/src/$(notdir $(DESIGN_JSON)) > $@
	@echo "revision b: sources in $(REVISION_B)/src"

# RTL, bench, coverage and mutant checks of sign-off
bench:
	signoff run signoff/milksnake.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/bench

# revision B's RTL, bench, coverage and mutant checks
eco-bench: $(REVISION_B)/design.json
	signoff run signoff/milksnake_eco.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(REVISION_B_BUILD)/bench

# Move each interface timing by one core cycle in a copy of the RTL and see the testbench fail. It takes
# about as long as a sign-off run, so it stays out of continuous integration.
.PHONY: bench-timing-shifts
bench-timing-shifts:
	OUT=$(BUILD)/cases/bench_timing THREADS=$(NUM_THREADS) sh tests/cases/bench_timing_shifts.sh

# Continuous integration runs its steps in five lanes side by side, each lane's steps in order and at a
# pinned thread count, 15 threads in all (the machine's cores). Every step runs, past any failure. The
# lanes' logs follow one another at the end, then the count; a step with no result line counts as failed.
CI_LANES = bench eco_bench metal_bench layout grade
CI_LANE_bench = 4 bench
CI_LANE_eco_bench = 4 eco-bench
CI_LANE_metal_bench = 4 metal-bench
CI_LANE_layout = 2 place equivalence early check-floorplan check-floorplan-bad feed-points-check feed-points-check-bad \
    table-inputs-synth table-inputs-synth-bad \
    clock-tree-extraction-stale eco-equivalence eco-equivalence-bad eco-feed-points-check metal-equivalence \
    metal-equivalence-bad-read metal-feed-points-check
CI_LANE_grade = 1 grade-place grade-equivalence grade-early grade-check-floorplan grade-check-floorplan-bad \
    compact-place compact-equivalence compact-early compact-check-floorplan compact-check-floorplan-bad \
    compact-utilization-bad lp-place lp-equivalence lp-early lp-check-floorplan lp-check-floorplan-bad \
    lp-utilization-bad lp-lockstep-short lp-lockstep-bad phase-power-check-bad lp-clone-check lp-clone-check-bad \
    lp-table-inputs-synth lp-table-inputs-synth-bad
CI_STEPS = $(foreach lane,$(CI_LANES),$(wordlist 2,100,$(CI_LANE_$(lane))))
CI_LOGS = $(BUILD)/ci
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci: sources of revisions B and C, and the design files of the grade and both derivatives"
	@$(MAKE) --no-print-directory revision-c-sources grade-grade-design compact-design lp-design
	@start=$$(date +%s); \
	lane() { \
	    name=$$1; threads=$$2; shift 2; \
	    for step in "$$@"; do \
	        echo "ci: $$step"; begun=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step NUM_THREADS=$$threads; then result=passed; else result=failed; fi; \
	        echo "ci: $$step $$result after $$(( $$(date +%s) - begun )) s"; \
	    done > $(CI_LOGS)/$$name.log 2>&1; \
	}; \
	$(foreach lane,$(CI_LANES),echo "ci: lane $(lane) at $(firstword $(CI_LANE_$(lane))) threads: $(wordlist 2,100,$(CI_LANE_$(lane)))"; \
	    lane $(lane) $(CI_LANE_$(lane)) & ) \
	wait; \
	passed=0; failed=0; \
	for lane in $(CI_LANES); do echo "ci: lane $$lane"; cat $(CI_LOGS)/$$lane.log; done; \
	for step in $(CI_STEPS); do \
	    if grep -h -q "^ci: $$step passed after" $(CI_LOGS)/*.log; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed or gave no result"; fi; \
	done; \
	echo "ci: lanes took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD) $(REVISION_B) $(REVISION_B_BUILD) $(REVISION_C) $(HANDOFF_ROOT) $(GRADE_BUILD) $(COMPACT_BUILD) \
	    $(LP_BUILD)

# Revision B ECO
# The ECO patches revision A's final database with the netlist that synthesis makes of the revision B
# sources, and writes its views to a folder of its own. ECO_BASE names the routed base.
ECO_BASE ?= $(FLOW)
REVISION_B_BUILD ?= $(REVISION_B)
REVISION_B_NETLIST = $(REVISION_B_BUILD)/synth/milksnake.v
REVISION_B_RTL = $(shell jq -r '.files[]' $(REVISION_B)/design.json 2>/dev/null)
ECO_FLOW = $(REVISION_B_BUILD)/flow
ECO_KEY := $(call chain,$(FINAL_KEY) $(REVISION_B_KEY) \
    $(call hash,tools/synth.tcl constraints/milksnake.sdc flow/eco.tcl scripts/eco_patch.py tools/layout_hooks.tcl))
ECO_GDS_KEY := $(call chain,$(ECO_KEY) $(call hash,flow/gds.py))
.PHONY: revision-b-synth eco eco-bench eco-gds eco-equivalence eco-equivalence-bad eco-signoff

# Synthesis of revision B runs in a make of its own, which keeps its own keys in its build folder.
revision-b-synth: $(REVISION_B)/design.json
	@$(MAKE) --no-print-directory synth BUILD=$(REVISION_B_BUILD) DESIGN_JSON=$(REVISION_B)/design.json

eco: $(ECO_FLOW)/12_final.odb
eco-gds: $(ECO_FLOW)/milksnake.gds

$(ECO_FLOW)/12_final.odb: $(call stamp,eco,$(ECO_KEY)) $(ECO_BASE)/12_final.odb $(REVISION_B)/design.json
	@$(MAKE) --no-print-directory synth BUILD=$(REVISION_B_BUILD) DESIGN_JSON=$(REVISION_B)/design.json
	$(call layout_stage_in,$(ECO_FLOW),eco,$(ECO_FLOW)/logs/eco.log,BASE_DIR=$(ECO_BASE) ECO_NETLIST=$(REVISION_B_NETLIST))
	@grep -v -E '^(added|spares|removed|moved|resized):' $(ECO_FLOW)/reports/eco.rpt

$(ECO_FLOW)/milksnake.gds: $(call stamp,eco_gds,$(ECO_GDS_KEY)) $(ECO_FLOW)/12_final.odb
	$(call gds_merge,$(ECO_FLOW))

# equivalence of the ECO's netlist with the revision B RTL
ECO_PROVED_NETLIST ?= $(ECO_FLOW)/12_final.v
ECO_EQUIVALENCE ?= $(REVISION_B_BUILD)/equivalence
eco-equivalence: $(ECO_FLOW)/12_final.odb
	$(call equivalence_against,$(ECO_PROVED_NETLIST),$(REVISION_B_RTL),$(REVISION_B_BUILD)/synth/stages,$(ECO_EQUIVALENCE))

# The proof must fail on the ECO's netlist with the clamp register held at its reset value.
eco-equivalence-bad: $(ECO_FLOW)/12_final.odb
	@mkdir -p $(REVISION_B_BUILD)/cases
	@perl tests/cases/eco_clamp_held.pl < $(ECO_FLOW)/12_final.v > $(REVISION_B_BUILD)/cases/clamp_held.v
	@if $(MAKE) --no-print-directory eco-equivalence ECO_PROVED_NETLIST=$(REVISION_B_BUILD)/cases/clamp_held.v \
	    ECO_EQUIVALENCE=$(REVISION_B_BUILD)/cases/equivalence > $(REVISION_B_BUILD)/cases/equivalence.log 2>&1; then \
	    cat $(REVISION_B_BUILD)/cases/equivalence.log; echo "eco-equivalence-bad: the proof passed a held clamp register"; exit 1; fi
	@grep -E 'Verdict|equivalence: exit' $(REVISION_B_BUILD)/cases/equivalence.log
	@echo "eco-equivalence-bad: the proof failed as it must"

# Revision B's hand-off and own checks run the same rules on the ECO's layout.
REVISION_B_VIEWS = $(MAKE) --no-print-directory VIEWS=$(ECO_FLOW) CHECKS=$(REVISION_B_BUILD)/checks \
    BAD_CASE=$(REVISION_B_BUILD)/cases HANDOFF=$(HANDOFF_ROOT)/revision_b HANDOFF_BASE_KEY=$(ECO_GDS_KEY) \
    FEED=signoff/feed/milksnake_eco.toml

# Check that the ECO left revision A's outline, rows, macros, pins and supply wiring as they were.
eco-unchanged: $(ECO_FLOW)/12_final.odb
	python3 scripts/check_unchanged.py $(ECO_BASE)/12_final.def $(ECO_FLOW)/12_final.def

# The check must fail on the ECO's layout with one SRAM moved by a site.
eco-unchanged-bad: $(ECO_FLOW)/12_final.odb
	@mkdir -p $(REVISION_B_BUILD)/cases
	@python3 tests/cases/macro_moved.py $(ECO_FLOW)/12_final.def $(REVISION_B_BUILD)/cases/macro_moved.def
	@if python3 scripts/check_unchanged.py $(ECO_BASE)/12_final.def $(REVISION_B_BUILD)/cases/macro_moved.def \
	    > $(REVISION_B_BUILD)/cases/unchanged.log 2>&1; then \
	    cat $(REVISION_B_BUILD)/cases/unchanged.log; echo "eco-unchanged-bad: the check passed a moved SRAM"; exit 1; fi
	@grep FAIL $(REVISION_B_BUILD)/cases/unchanged.log
	@echo "eco-unchanged-bad: the check failed as it must"

# the own checks of the final layout, on revision B
ECO_VIEW_CHECKS = clock-tree-check clock-tree-check-bad scan-shift scan-shift-bad reset-check reset-check-bad \
    gds-check gds-check-bad feed-points-check feed-points-check-bad table-inputs-check table-inputs-check-bad
$(ECO_VIEW_CHECKS:%=eco-%) eco-feed-points: eco-%: $(ECO_FLOW)/milksnake.gds
	@$(REVISION_B_VIEWS) $*
.PHONY: eco-unchanged eco-unchanged-bad $(ECO_VIEW_CHECKS:%=eco-%) eco-feed-points

# the whole sign-off of revision B
eco-signoff: $(ECO_FLOW)/milksnake.gds
	signoff run signoff/milksnake_eco.toml -j $(NUM_THREADS) --out $(REVISION_B_BUILD)/signoff

# Revision C sources
# Revision C's patches apply to a copy of revision B's patched sources, design file included.
REVISION_C = build/revision_c
REVISION_C_PATCHES = $(sort $(wildcard eco/revision_c*.patch))
REVISION_C_KEY := $(call chain,$(REVISION_B_KEY) $(call hash,$(REVISION_C_PATCHES)))
REVISION_C_RTL = $(shell jq -r '.files[]' $(REVISION_C)/design.json 2>/dev/null)
.PHONY: revision-c-sources revision-c-synth metal-eco metal-gds metal-equivalence metal-equivalence-bad \
    metal-bench metal-signoff metal-unchanged metal-unchanged-bad
revision-c-sources: $(REVISION_C)/design.json

$(REVISION_C)/design.json: $(call stamp,revision_c_sources,$(REVISION_C_KEY)) $(REVISION_B)/design.json
	@rm -rf $(REVISION_C)/src && mkdir -p $(REVISION_C)/src
	@cp -r $(REVISION_B)/src/. $(REVISION_C)/src/
	@for patch in $(REVISION_C_PATCHES); do \
	    echo "revision c: $$patch"; \
	    patch -s -p1 -d $(REVISION_C)/src < $$patch || exit 1; \
	done
	@jq --arg root $(REVISION_C)/src/ '.files |= map($$root + .) | .bench.files |= map($$root + .) | .bench.inc |= map($$root + .) | .model = $$root + .model' $(REVISION_C)/src/$(notdir $(DESIGN_JSON)) > $@
	@echo "revision c: sources in $(REVISION_C)/src"

# Synthesis of revision C is the reference of its proof and of sign-off, and runs in a make of its own.
revision-c-synth: $(REVISION_C)/design.json
	@$(MAKE) --no-print-directory synth BUILD=$(REVISION_C) DESIGN_JSON=$(REVISION_C)/design.json

# revision C's RTL, bench, coverage and mutant checks
metal-bench: $(REVISION_C)/design.json
	signoff run signoff/milksnake_metal.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(REVISION_C)/bench

# Revision C's bench must fail on revision B's RTL, in the counters run's saturation test and in the REVISION
# check.
.PHONY: metal-bench-bad
metal-bench-bad: $(REVISION_C)/design.json
	@mkdir -p $(REVISION_C)/cases
	@jq --slurpfile rtl $(REVISION_B)/design.json '.files = $$rtl[0].files' $(REVISION_C)/design.json \
	    > $(REVISION_C)/cases/bench_on_revision_b.json
	@sed 's|^design = .*|design = "$(REVISION_C)/cases/bench_on_revision_b.json"|' signoff/milksnake_metal.toml \
	    > $(REVISION_C)/cases/bench_on_revision_b.toml
	@if signoff run $(REVISION_C)/cases/bench_on_revision_b.toml -j $(NUM_THREADS) --only design,bench \
	    --out $(REVISION_C)/cases/bench > $(REVISION_C)/cases/bench.log 2>&1; then \
	    cat $(REVISION_C)/cases/bench.log; echo "metal-bench-bad: the bench passed revision B's RTL"; exit 1; fi
	@grep -E '^FAIL +bench' $(REVISION_C)/cases/bench.log
	@grep -h 'BENCH FAIL.*ERROR_COUNT' $(REVISION_C)/cases/bench/bench/run.test=counters,*then=error_saturation.log \
	    || { echo "metal-bench-bad: the saturation test did not fail"; exit 1; }
	@grep -h 'BENCH FAIL.*REVISION' $(REVISION_C)/cases/bench/bench/run.test=counters,*then=error_saturation.log \
	    || { echo "metal-bench-bad: the REVISION check did not fail"; exit 1; }
	@echo "metal-bench-bad: the bench failed as it must"

# Revision C metal-only ECO
# The stage edits revision B's routed database by query, on spare gates and metal alone, and writes its
# views to a folder of its own. It reads no netlist: the proof against revision C's synthesis follows.
METAL_FLOW = $(REVISION_C)/flow
METAL_KEY := $(call chain,$(ECO_KEY) $(call hash,flow/common.tcl flow/settings.tcl flow/metal_eco.tcl tools/layout_hooks.tcl))
METAL_GDS_KEY := $(call chain,$(METAL_KEY) $(call hash,flow/gds.py))
metal-eco: $(METAL_FLOW)/12_final.odb
metal-gds: $(METAL_FLOW)/milksnake.gds

$(METAL_FLOW)/12_final.odb: $(call stamp,metal_eco,$(METAL_KEY)) $(ECO_FLOW)/12_final.odb
	$(call layout_stage_in,$(METAL_FLOW),metal_eco,$(METAL_FLOW)/logs/metal_eco.log,BASE_DIR=$(ECO_FLOW))
	@grep -E '^(cells|spare|nets|router|antenna|corner)' $(METAL_FLOW)/reports/metal_eco.rpt

# The GDS is written only from a layout that the proof passed.
$(METAL_FLOW)/milksnake.gds: $(call stamp,metal_gds,$(METAL_GDS_KEY)) $(METAL_FLOW)/12_final.odb $(REVISION_C)/equivalence/proved
	$(call gds_merge,$(METAL_FLOW))

# equivalence of the edited netlist with the synthesized revision C RTL
METAL_PROVED_NETLIST ?= $(METAL_FLOW)/12_final.v
METAL_EQUIVALENCE ?= $(REVISION_C)/equivalence
metal-equivalence: $(METAL_FLOW)/12_final.odb $(REVISION_C)/design.json
	@$(MAKE) --no-print-directory revision-c-synth
	$(call equivalence_against,$(METAL_PROVED_NETLIST),$(REVISION_C_RTL),$(REVISION_C)/synth/stages,$(METAL_EQUIVALENCE))
	@touch $(METAL_EQUIVALENCE)/proved

$(REVISION_C)/equivalence/proved: $(METAL_FLOW)/12_final.odb
	@$(MAKE) --no-print-directory metal-equivalence

# The proof must fail on the edit without its count gating, where the event reaches the count bits as in
# revision B. The difference lies 65,536 events from reset, so the checker finds no relation between the
# registers and ends without an answer (exit 2) after about five minutes, which is a failure of the proof.
metal-equivalence-bad: $(METAL_FLOW)/12_final.odb
	@$(MAKE) --no-print-directory metal-equivalence-case CASE=count_ungated KINDS="event enable hold"

# The proof must fail on the edit without REVISION, where read-data bit 9 takes revision B's value.
metal-equivalence-bad-read: $(METAL_FLOW)/12_final.odb
	@$(MAKE) --no-print-directory metal-equivalence-case CASE=revision_dropped KINDS="read"

.PHONY: metal-equivalence-bad-read metal-equivalence-case
metal-equivalence-case:
	@mkdir -p $(REVISION_C)/cases
	@perl tests/cases/metal_patch_undone.pl $(METAL_FLOW)/reports/metal_eco_nets.txt $(KINDS) < $(METAL_FLOW)/12_final.v \
	    > $(REVISION_C)/cases/$(CASE).v
	@if $(MAKE) --no-print-directory metal-equivalence METAL_PROVED_NETLIST=$(REVISION_C)/cases/$(CASE).v \
	    METAL_EQUIVALENCE=$(REVISION_C)/cases/equivalence_$(CASE) > $(REVISION_C)/cases/equivalence_$(CASE).log 2>&1; then \
	    cat $(REVISION_C)/cases/equivalence_$(CASE).log; echo "metal-equivalence-bad: the proof passed $(CASE)"; exit 1; fi
	@grep -E 'Verdict|equivalence: exit' $(REVISION_C)/cases/equivalence_$(CASE).log | cut -c1-300
	@echo "metal-equivalence-bad: the proof failed on $(CASE) as it must"

# Check that the edit left every cell of revision B, the outline, rows, pins and supply wiring as they were.
metal-unchanged: $(METAL_FLOW)/12_final.odb
	python3 scripts/check_unchanged.py --cells $(ECO_FLOW)/12_final.def $(METAL_FLOW)/12_final.def

# The check must fail on revision C's layout with one SRAM moved by a site.
metal-unchanged-bad: $(METAL_FLOW)/12_final.odb
	@mkdir -p $(REVISION_C)/cases
	@python3 tests/cases/macro_moved.py $(METAL_FLOW)/12_final.def $(REVISION_C)/cases/macro_moved.def
	@if python3 scripts/check_unchanged.py --cells $(ECO_FLOW)/12_final.def $(REVISION_C)/cases/macro_moved.def \
	    > $(REVISION_C)/cases/unchanged.log 2>&1; then \
	    cat $(REVISION_C)/cases/unchanged.log; echo "metal-unchanged-bad: the check passed a moved SRAM"; exit 1; fi
	@grep FAIL $(REVISION_C)/cases/unchanged.log
	@echo "metal-unchanged-bad: the check failed as it must"

# Revision C's hand-off and own checks run the same rules on the edited layout.
REVISION_C_VIEWS = $(MAKE) --no-print-directory VIEWS=$(METAL_FLOW) CHECKS=$(REVISION_C)/checks \
    BAD_CASE=$(REVISION_C)/cases HANDOFF=$(HANDOFF_ROOT)/revision_c HANDOFF_BASE_KEY=$(METAL_GDS_KEY) \
    FEED=signoff/feed/milksnake_metal.toml
METAL_VIEW_CHECKS = $(ECO_VIEW_CHECKS)
$(METAL_VIEW_CHECKS:%=metal-%) metal-feed-points: metal-%: $(METAL_FLOW)/milksnake.gds
	@$(REVISION_C_VIEWS) $*
.PHONY: $(METAL_VIEW_CHECKS:%=metal-%) metal-feed-points

# revision C's layout picture, with the patch's nets and taps drawn over the cells
metal-layout-picture: $(METAL_FLOW)/12_final.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(METAL_FLOW)/12_final.def PICTURE=runs/milksnake_metal_layout.png \
	    PICTURE_NETS="$$(awk 'NR > 1 { print $$1 }' $(METAL_FLOW)/reports/metal_eco_table.txt)" \
	    openroad -threads $(NUM_THREADS) -no_splash -exit -no_init scripts/picture.tcl
.PHONY: metal-layout-picture

# the whole sign-off of revision C
metal-signoff: $(METAL_FLOW)/milksnake.gds
	signoff run signoff/milksnake_metal.toml -j $(NUM_THREADS) --out $(REVISION_C)/signoff

# 140 MHz grade
# The grade builds revision A's RTL at 140 MHz in a folder of its own, through the same stages with the
# settings of flow/grade_140.tcl, and signs off under signoff/milksnake_140.toml. Any target of the
# flow runs for the grade as grade-TARGET.
GRADE_BUILD = build/grade_140
GRADE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE_SETTINGS=flow/grade_140.tcl \
    GRADE_SDC=constraints/milksnake_140.sdc MODE_SDC_SUFFIX=_140 CONFIG=signoff/milksnake_140.toml \
    HANDOFF=$(HANDOFF_ROOT)/grade_140 LAYOUT_PICTURE=runs/milksnake_140_layout.png FEED=signoff/feed/milksnake_140.toml
GRADE_TARGETS = synth floorplan global-place place cts global-route route final gds equivalence early \
    layout-picture handoff-views grade-design feed-points $(OWN_CHECKS)
.PHONY: $(GRADE_TARGETS:%=grade-%) grade-signoff

$(filter-out grade-grade-design,$(GRADE_TARGETS:%=grade-%)): grade-%: grade-grade-design
	@$(GRADE) $*

# The grade's design file is revision A's at the grade's clocks and constraints.
GRADE_DESIGN_EDIT = .clocks = [{port: "core_clk", period_ns: $$core, target_ns: $$core}, \
    {port: "s_axi_aclk", period_ns: $$axi, target_ns: $$axi}] \
    | .flow = {config: "flow/grade_140.tcl", sdc: ["constraints/func_140.sdc"]}
grade-grade-design: $(GRADE_BUILD)/design.json
$(GRADE_BUILD)/design.json: $(call stamp,grade_design,$(call hash,$(DESIGN_JSON)))
	@mkdir -p $(@D)
	@jq --argjson core 7.142 --argjson axi 14.284 '$(GRADE_DESIGN_EDIT)' $(DESIGN_JSON) > $@
	@echo "grade: design file $@"

# the whole sign-off of the grade
grade-signoff: grade-gds
	signoff run signoff/milksnake_140.toml -j $(NUM_THREADS) --out $(GRADE_BUILD)/signoff

# Compact derivative
# The derivative builds revision A's RTL at 118 MHz in a die of at most 2,400,000 um2, in a folder of its
# own, through the same stages with the settings of flow/compact.tcl, and signs off under
# signoff/milksnake_compact.toml. Any target of the flow runs for it as compact-TARGET.
COMPACT_BUILD = build/compact
COMPACT = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) GRADE_SETTINGS=flow/compact.tcl \
    CONFIG=signoff/milksnake_compact.toml HANDOFF=$(HANDOFF_ROOT)/compact \
    LAYOUT_PICTURE=runs/milksnake_compact_layout.png PLACED_PICTURE=runs/milksnake_compact_placed.png \
    CONGESTION_PICTURE=runs/milksnake_compact_congestion.png FEED=signoff/feed/milksnake_compact.toml
# the own checks of the derivative
COMPACT_CHECKS = $(OWN_CHECKS) utilization-bad phase-power

# The floorplan check must fail on the derivative's floorplan when it is held to revision A's 53% in place
# of the derivative's own 66.5%.
.PHONY: utilization-bad compact-utilization-bad
utilization-bad: $(FLOW)/7_place.odb
	@mkdir -p $(BAD_CASE)
	@if GRADE_SETTINGS= FLOORPLAN_DEF=$(FLOW)/1_floorplan.def PLACED_DEF=$(FLOW)/7_place.def \
	    $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(BAD_CASE)/utilization.log 2>&1; then \
	    cat $(BAD_CASE)/utilization.log; echo "utilization-bad: the check passed at revision A's utilization"; exit 1; fi
	@grep -E '^FAIL utilization' $(BAD_CASE)/utilization.log
	@echo "utilization-bad: the check failed as it must"
compact-utilization-bad: compact-design
	@$(COMPACT) utilization-bad
COMPACT_TARGETS = synth floorplan global-place place cts global-route guides antennas route final gds equivalence early \
    picture layout-picture floorplan-record handoff-views feed-points spare-report $(OWN_CHECKS)
.PHONY: $(COMPACT_TARGETS:%=compact-%) compact-design compact-signoff

$(COMPACT_TARGETS:%=compact-%): compact-%: compact-design
	@$(COMPACT) $*

# The derivative's design file is revision A's with the derivative's flow settings.
compact-design: $(COMPACT_BUILD)/design.json
$(COMPACT_BUILD)/design.json: $(call stamp,compact_design,$(call hash,$(DESIGN_JSON)))
	@mkdir -p $(@D)
	@jq '.flow.config = "flow/compact.tcl"' $(DESIGN_JSON) > $@
	@echo "compact: design file $@"

# the whole sign-off of the derivative
compact-signoff: compact-gds
	signoff run signoff/milksnake_compact.toml -j $(NUM_THREADS) --out $(COMPACT_BUILD)/signoff

# Power by phase
# The phase measurement runs sign-off's power check on the final layout three times, over the whole
# workload and in the windows before and after its stream start, through configurations that differ
# from CONFIG in the [power] window alone. The report then sums each run by unit and by register.
PHASE_OUT ?= $(BUILD)/phase
PHASE_NAME = $(basename $(notdir $(CONFIG)))
PHASE_FOLDERS ?= $(PHASE_OUT)/idle $(PHASE_OUT)/stream $(PHASE_OUT)/whole
.PHONY: phase-power phase-power-report phase-power-check phase-power-check-bad compact-phase-power register-activity-bad sram-reads \
    sram-reads-bad

phase-power:
	@mkdir -p $(PHASE_OUT)
	python3 scripts/phase_config.py $(CONFIG) idle $(PHASE_OUT)/$(PHASE_NAME)_idle.toml
	python3 scripts/phase_config.py $(CONFIG) stream $(PHASE_OUT)/$(PHASE_NAME)_stream.toml
	@echo "phase-power: three runs of sign-off's power check side by side, logs in $(PHASE_OUT)"
	@signoff run $(PHASE_OUT)/$(PHASE_NAME)_idle.toml --only power -j 2 --out $(PHASE_OUT)/idle \
	    > $(PHASE_OUT)/idle.log 2>&1 & idle=$$!; \
	signoff run $(PHASE_OUT)/$(PHASE_NAME)_stream.toml --only power -j 2 --out $(PHASE_OUT)/stream \
	    > $(PHASE_OUT)/stream.log 2>&1 & stream=$$!; \
	signoff run $(CONFIG) --only power -j 2 --out $(PHASE_OUT)/whole > $(PHASE_OUT)/whole.log 2>&1 & whole=$$!; \
	failed=0; \
	for run in idle:$$idle stream:$$stream whole:$$whole; do \
	    wait $${run#*:} || { echo "phase-power: the $${run%:*} run failed, see $(PHASE_OUT)/$${run%:*}.log"; failed=1; }; \
	    grep -h '^figures' $(PHASE_OUT)/$${run%:*}.log; \
	done; \
	[ $$failed -eq 0 ]
	@$(MAKE) --no-print-directory phase-power-report PHASE_OUT=$(PHASE_OUT)

# Units and registers first, then the consistency of the windows with the whole run without the macro
# group. The check on the total, phase-power-check, fails on every layout so far and is listed open in
# runs/open_points.rst: the SRAMs' when conditions make sign-off's macro figure no mean of its windows.
phase-power-report:
	python3 scripts/power_units.py $(PHASE_FOLDERS)
	python3 scripts/register_activity.py $(PHASE_FOLDERS)
	python3 scripts/phase_power.py --without-macros $(PHASE_FOLDERS)
phase-power-check:
	python3 scripts/phase_power.py $(PHASE_FOLDERS)

compact-phase-power: compact-gds
	@$(MAKE) --no-print-directory phase-power CONFIG=signoff/milksnake_compact.toml PHASE_OUT=$(COMPACT_BUILD)/phase

# Both consistency checks must pass on a consistent set of windows and fail once their durations are swapped.
phase-power-check-bad:
	@mkdir -p $(BAD_CASE)
	@python3 tests/cases/phase_swapped.py tests/cases/phase_power $(BAD_CASE)/phase_swapped
	@for part in --total --without-macros; do \
	    option=$${part#--total}; \
	    python3 scripts/phase_power.py $$option tests/cases/phase_power/idle tests/cases/phase_power/stream \
	        tests/cases/phase_power/whole > $(BAD_CASE)/phase_power_good.log \
	        || { cat $(BAD_CASE)/phase_power_good.log; echo "phase-power-check-bad: the consistent case failed"; exit 1; }; \
	    if python3 scripts/phase_power.py $$option $(BAD_CASE)/phase_swapped/idle $(BAD_CASE)/phase_swapped/stream \
	        $(BAD_CASE)/phase_swapped/whole > $(BAD_CASE)/phase_power_bad.log; then \
	        cat $(BAD_CASE)/phase_power_bad.log; echo "phase-power-check-bad: the check passed swapped durations"; exit 1; fi; \
	    grep -E '^phase_power: weighted' $(BAD_CASE)/phase_power_bad.log; \
	done
	@echo "phase-power-check-bad: the check failed as it must"

# The register table must fail on an activity file that lacks one register's clock pin.
register-activity-bad:
	@mkdir -p $(BAD_CASE)/activity_gap/activity $(BAD_CASE)/activity_gap/power
	@perl tests/cases/activity_clock_gap.pl < $(lastword $(PHASE_FOLDERS))/activity/activity.tcl \
	    > $(BAD_CASE)/activity_gap/activity/activity.tcl
	@cp $(lastword $(PHASE_FOLDERS))/power/instances.tsv $(BAD_CASE)/activity_gap/power/
	@if python3 scripts/register_activity.py --netlist $(lastword $(PHASE_FOLDERS))/layout/final.v \
	    $(BAD_CASE)/activity_gap > $(BAD_CASE)/activity_gap.log 2>&1; then \
	    cat $(BAD_CASE)/activity_gap.log; echo "register-activity-bad: the table passed a register without CLK"; exit 1; fi
	@grep '^FAIL' $(BAD_CASE)/activity_gap.log
	@echo "register-activity-bad: the table failed as it must"

# SRAM reads per cycle
# The locked testbench's workload runs on the RTL of DESIGN_JSON, with a monitor bound to the SRAM wrappers
# that counts reads, writes and reads of the last address read, before and after the stream start.
SRAM_READS = $(BUILD)/sram_reads
SRAM_MONITOR = tests/power/sram_monitor.sv tests/power/sram_monitor_bind.sv
define sram_file_list
	@mkdir -p $(dir $(2))
	@{ for model in $(CELL_MODELS); do echo "-v $$model"; done; \
	    jq -r '(.bench.inc[] | "+incdir+" + .), .files[], .bench.files[]' $(DESIGN_JSON); \
	    for file in $(1); do echo $$file; done; } > $(2)
endef
sram-reads:
	$(call sram_file_list,$(SRAM_MONITOR),$(SRAM_READS)/files.f)
	$(call sram_reads_run,$(SRAM_READS)/files.f,$(SRAM_READS)/workload.log,$(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON)))
	python3 scripts/sram_reads.py $(SRAM_LIMIT) $(SRAM_READS)/workload.log

# The table must fail on a run without the monitor's binding.
sram-reads-bad:
	$(call sram_file_list,tests/power/sram_monitor.sv,$(BAD_CASE)/sram_unbound/files.f)
	$(call sram_reads_run,$(BAD_CASE)/sram_unbound/files.f,$(BAD_CASE)/sram_unbound/workload.log,$(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON)))
	@if python3 scripts/sram_reads.py $(BAD_CASE)/sram_unbound/workload.log > $(BAD_CASE)/sram_unbound/table.log; then \
	    cat $(BAD_CASE)/sram_unbound/table.log; echo "sram-reads-bad: the table passed a run without the monitor"; exit 1; fi
	@cat $(BAD_CASE)/sram_unbound/table.log
	@echo "sram-reads-bad: the table failed as it must"

# Low-power derivative
# The derivative is the compact derivative drawing less: revision A's RTL with lp/rtl.patch applied to a
# copy, built in a folder of its own through the same stages with the settings of flow/compact.tcl and then
# flow/lp.tcl, and signed off under signoff/milksnake_lp.toml. Any target of the flow runs for it as
# lp-TARGET.
LP_BUILD = build/lp
LP_SOURCES = $(LP_BUILD)/src
LP_PATCHES = lp/rtl.patch
LP_SOURCES_KEY := $(call hash,$(DESIGN_JSON) $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null) $(wildcard $(LP_PATCHES)))
LP = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_BUILD)/design.json \
    GRADE_SETTINGS="flow/compact.tcl flow/lp.tcl" CONFIG=signoff/milksnake_lp.toml HANDOFF=$(HANDOFF_ROOT)/lp \
    LAYOUT_PICTURE=runs/milksnake_lp_layout.png PLACED_PICTURE=runs/milksnake_lp_placed.png \
    CONGESTION_PICTURE=runs/milksnake_lp_congestion.png FEED=signoff/feed/milksnake_lp.toml
LP_CHECKS = $(OWN_CHECKS) utilization-bad lockstep lockstep-bad phase-power phase-power-check-bad sram-reads \
    sram-reads-bad final-equivalence clone-check clone-check-bad
LP_TARGETS = synth floorplan global-place place cts global-route guides antennas route final gds equivalence early \
    picture layout-picture floorplan-record handoff-views feed-points spare-report utilization-bad $(OWN_CHECKS) \
    final-equivalence clone-check clone-check-bad gate-branches gate-branches-bad table-inputs-synth \
    table-inputs-synth-bad
.PHONY: $(LP_TARGETS:%=lp-%) lp-sources lp-design lp-signoff

$(LP_TARGETS:%=lp-%): lp-%: lp-design
	@$(LP) $*

# The derivative's sources are a copy of revision A's RTL and design file with the patch applied; the
# testbench and the model stay revision A's.
lp-sources lp-design: $(LP_BUILD)/design.json
$(LP_BUILD)/design.json: $(call stamp,lp_sources,$(LP_SOURCES_KEY))
	@rm -rf $(LP_SOURCES) && mkdir -p $(LP_SOURCES)
	@cp -r rtl $(DESIGN_JSON) $(LP_SOURCES)/
	@for patch in $(LP_PATCHES); do \
	    echo "lp: $$patch"; \
	    patch -s -p1 -d $(LP_SOURCES) < $$patch || exit 1; \
	done
	@jq --arg root $(LP_SOURCES)/ '.files |= map($$root + .) | .flow.config = "flow/lp.tcl"' \
	    $(LP_SOURCES)/$(notdir $(DESIGN_JSON)) > $@
	@echo "lp: sources in $(LP_SOURCES)"

# the phase measurement of the derivative's layout; its bad case needs no layout
.PHONY: lp-phase-power lp-phase-power-check-bad
lp-phase-power: lp-gds
	@$(MAKE) --no-print-directory phase-power CONFIG=signoff/milksnake_lp.toml PHASE_OUT=$(LP_BUILD)/phase
lp-phase-power-check-bad: phase-power-check-bad

# The derivative's skipped reads: every curve bank and exposure table reads at most 0.35 times a streaming
# cycle (0.27 to 0.32 on the low-power RTL, 0.87 on revision A's). This catches a skip that never happens,
# which no output shows. It runs in a build folder of its own, whose keys no other make reads.
SRAM_READ_LIMIT = 0.35
.PHONY: lp-sram-reads lp-sram-reads-bad
lp-sram-reads: lp-design
	@$(MAKE) --no-print-directory sram-reads BUILD=$(LP_BUILD)/sram DESIGN_JSON=$(LP_BUILD)/design.json \
	    SRAM_LIMIT="--stream-limit $(SRAM_READ_LIMIT)"
lp-sram-reads-bad:
	@mkdir -p $(BAD_CASE)
	@if $(MAKE) --no-print-directory sram-reads BUILD=$(LP_BUILD)/sram_bad SRAM_LIMIT="--stream-limit $(SRAM_READ_LIMIT)" \
	    > $(BAD_CASE)/lp_sram_reads.log 2>&1; then \
	    cat $(BAD_CASE)/lp_sram_reads.log; echo "lp-sram-reads-bad: the limit passed revision A's reads"; exit 1; fi
	@grep '^FAIL' $(BAD_CASE)/lp_sram_reads.log | cut -c1-160
	@echo "lp-sram-reads-bad: the limit failed on revision A's RTL as it must"

# the whole sign-off of the derivative
lp-signoff: lp-gds
	signoff run signoff/milksnake_lp.toml -j $(NUM_THREADS) --out $(LP_BUILD)/signoff

# Lockstep bench
# Revision A's RTL, with every module renamed from milksnake to ref_milksnake so that it can sit beside the
# low-power RTL in one simulation, runs on the same random stimulus, and every output is compared in every
# cycle. The kit's cells and macros keep their names and are shared.
LOCKSTEP = $(LP_BUILD)/lockstep
LOCKSTEP_REFERENCE = $(RTL_FILES:rtl/%=$(LP_BUILD)/reference/ref_%)
LOCKSTEP_BENCH = tests/lockstep/lockstep_pkg.sv tests/lockstep/lockstep_pixel_source.sv \
    tests/lockstep/lockstep_axi_master.sv tests/lockstep/lockstep_compare.sv tests/lockstep/lockstep_tb.sv
LOCKSTEP_SEEDS = 1 2 3

lp-reference:
	@rm -rf $(LP_BUILD)/reference && mkdir -p $(LP_BUILD)/reference
	@for file in $(RTL_FILES); do \
	    sed -E 's/\<(milksnake[A-Za-z0-9_]*)/ref_\1/g' $$file > $(LP_BUILD)/reference/ref_$$(basename $$file) || exit 1; \
	done
	@if grep -hE '^\s*(module|package|interface)\s+milksnake' $(LOCKSTEP_REFERENCE); then \
	    echo "lp-reference: a name kept its revision A spelling"; exit 1; fi
	@echo "lp-reference: $(words $(LOCKSTEP_REFERENCE)) files of revision A renamed in $(LP_BUILD)/reference"

# List the files of one lockstep run: $(call lockstep_files,low-power source folder,list).
define lockstep_files
	@mkdir -p $(dir $(2))
	@{ printf '%s\n' $(CELL_MODELS) $(LOCKSTEP_REFERENCE); \
	   jq -r '.files[]' $(1)/$(notdir $(DESIGN_JSON)) | sed 's|^|$(1)/|'; \
	   printf '%s\n' $(LOCKSTEP_BENCH); } > $(2)
endef

# The seeds run side by side, one thread each.
lp-lockstep: lp-sources lp-reference
	$(call lockstep_files,$(LP_BUILD)/src,$(LOCKSTEP)/files.f)
	@rm -f $(LOCKSTEP)/seed_*.result; \
	start=$$(date +%s); \
	for seed in $(LOCKSTEP_SEEDS); do \
	    ( if $(call lockstep_run,$(LOCKSTEP)/files.f,$$seed,$(LOCKSTEP)/seed_$$seed.log,); \
	      then echo passed > $(LOCKSTEP)/seed_$$seed.result; else echo failed > $(LOCKSTEP)/seed_$$seed.result; fi ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	    if grep -q passed $(LOCKSTEP)/seed_$$seed.result 2>/dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "lockstep: seed $$seed failed, see $(LOCKSTEP)/seed_$$seed.log"; fi; \
	done; \
	echo "lockstep: $$(( $$(date +%s) - start )) s"; \
	echo "lockstep: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# one seed with fewer episodes, for continuous integration
lp-lockstep-short: lp-sources lp-reference
	$(call lockstep_files,$(LP_BUILD)/src,$(LOCKSTEP)/files.f)
	@start=$$(date +%s); \
	$(call lockstep_run,$(LOCKSTEP)/files.f,1,$(LOCKSTEP)/short.log,+short); status=$$?; \
	echo "lockstep: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The lockstep must fail on the low-power RTL with a planted difference.
LOCKSTEP_PLANTED = $(LP_BUILD)/planted
PLANTED_PATCH ?= tests/cases/lp_planted_difference.patch
lp-lockstep-bad: lp-sources lp-reference
	@rm -rf $(LOCKSTEP_PLANTED) && mkdir -p $(LOCKSTEP_PLANTED)
	@cp -r $(LP_BUILD)/src $(LOCKSTEP_PLANTED)/src
	@patch -s -p1 -d $(LOCKSTEP_PLANTED)/src < $(PLANTED_PATCH) \
	    || { echo "lp-lockstep-bad: the planted difference does not apply to the low-power RTL"; exit 1; }
	$(call lockstep_files,$(LOCKSTEP_PLANTED)/src,$(LOCKSTEP_PLANTED)/files.f)
	@if $(call lockstep_run,$(LOCKSTEP_PLANTED)/files.f,1,$(LOCKSTEP_PLANTED)/seed_1.log,+short); then \
	    echo "lp-lockstep-bad: the lockstep passed a planted difference"; exit 1; fi
	@grep -q '^LOCKSTEP FAIL' $(LOCKSTEP_PLANTED)/seed_1.log \
	    || { echo "lp-lockstep-bad: the run ended without a lockstep result"; exit 1; }
	@echo "lp-lockstep-bad: the lockstep failed as it must"
.PHONY: lp-reference lp-lockstep lp-lockstep-short lp-lockstep-bad

# Make rules kept in files of their own
include $(wildcard mk/*.mk)
