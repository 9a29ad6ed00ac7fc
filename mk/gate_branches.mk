# Clock gate branches

# Override VIEWS, GATE_BRANCH_PHASE and GATE_BRANCHES to read another build or write elsewhere. The trees
# are timed on the phase measurement's own extraction, which the power was computed on, or on the flow's
# where that is missing.
GATE_BRANCHES ?= $(BUILD)/gate_branches
GATE_BRANCH_PHASE ?= $(BUILD)/phase
GATE_BRANCH_PARASITICS ?= $(GATE_BRANCH_PHASE)/stream/parasitics/typ_1p20V_25C.spef $(VIEWS)/reports/final.spef
GATE_BRANCH_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_BRANCH_CASES ?= $(BAD_CASE)/gate_branches

# The ungated tree that a gate's branch replaces, per register or SRAM clock pin: the compact derivative's
# core tree below its trunk, 4.611 mW over 2,234 clock pins in release 1.5's phase measurement
# (runs/lp_tree_1.rst). UNGATED_BASIS names a compact phase folder to measure it again instead.
UNGATED_SINK_UW ?= 2.064
UNGATED_BASIS ?=
GATE_BRANCH_BASIS = $(if $(UNGATED_BASIS),--ungated-basis $(UNGATED_BASIS),--ungated-uw $(UNGATED_SINK_UW))

GATE_BRANCH_INPUTS = $(VIEWS)/12_final.odb $(VIEWS)/12_final.def $(GATE_BRANCH_LIBERTY) \
    $(foreach phase,idle stream,$(addprefix $(GATE_BRANCH_PHASE)/$(phase)/,power/instances.tsv \
        activity/activity.tcl report.json layout/final.def))

.PHONY: gate-branches gate-branches-bad
gate-branches:
	@for input in $(GATE_BRANCH_INPUTS); do \
	    [ -f $$input ] || { echo "FAIL gate-branches: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(GATE_BRANCHES) && mkdir -p $(GATE_BRANCHES)/logs
	@for corner in slow typ; do \
	    echo "gate-branches: trees of $(VIEWS)/12_final.odb at the $$corner corner"; \
	    FLOW_DIR=$(VIEWS) CORNER=$$corner OUTPUT=$(GATE_BRANCHES) PARASITICS="$(GATE_BRANCH_PARASITICS)" \
	        $(LAYOUT_CHECK) scripts/gate_branches.tcl > $(GATE_BRANCHES)/logs/trees_$$corner.log 2>&1 \
	        || { grep -E '^(FAIL|Error)' $(GATE_BRANCHES)/logs/trees_$$corner.log \
	                 || tail -20 $(GATE_BRANCHES)/logs/trees_$$corner.log; \
	             echo "FAIL gate-branches: see $(GATE_BRANCHES)/logs/trees_$$corner.log"; exit 1; }; \
	    grep '^gate_branches' $(GATE_BRANCHES)/logs/trees_$$corner.log; \
	done
	python3 scripts/gate_branches.py --tree $(GATE_BRANCHES) --idle $(GATE_BRANCH_PHASE)/idle \
	    --stream $(GATE_BRANCH_PHASE)/stream --layout-def $(VIEWS)/12_final.def --liberty $(GATE_BRANCH_LIBERTY) \
	    $(GATE_BRANCH_BASIS) --output $(GATE_BRANCHES)
	QT_QPA_PLATFORM=offscreen python3 scripts/gate_branch_picture.py --tree $(GATE_BRANCHES) \
	    --gates $(GATE_BRANCHES)/gates.tsv --output $(GATE_BRANCHES)/gate_branches.png

# The target must fail on a phase measurement without its instance power, and on one whose instance power has
# a line that cannot be read. Each bad folder links to the real one but for that file.
gate-branches-bad:
	@rm -rf $(GATE_BRANCH_CASES) && mkdir -p $(GATE_BRANCH_CASES)
	@for case in missing unreadable; do \
	    phase=$(GATE_BRANCH_CASES)/$$case; \
	    mkdir -p $$phase/stream/power; \
	    ln -s $(abspath $(GATE_BRANCH_PHASE))/idle $$phase/idle; \
	    for entry in $(abspath $(GATE_BRANCH_PHASE))/stream/*; do \
	        [ "$$(basename $$entry)" = power ] || ln -s $$entry $$phase/stream/; \
	    done; \
	    for entry in $(abspath $(GATE_BRANCH_PHASE))/stream/power/*; do \
	        [ "$$(basename $$entry)" = instances.tsv ] || ln -s $$entry $$phase/stream/power/; \
	    done; \
	done
	@awk 'NR == 1000 { $$3 = "0.0.1" } 1' OFS='\t' $(GATE_BRANCH_PHASE)/stream/power/instances.tsv \
	    > $(GATE_BRANCH_CASES)/unreadable/stream/power/instances.tsv
	@for case in missing:'instances.tsv is missing' unreadable:'instances.tsv:1000 cannot be read'; do \
	    name=$${case%%:*}; \
	    if $(MAKE) --no-print-directory gate-branches GATE_BRANCH_PHASE=$(GATE_BRANCH_CASES)/$$name \
	        GATE_BRANCHES=$(GATE_BRANCH_CASES)/$$name/out > $(GATE_BRANCH_CASES)/$$name.log 2>&1; then \
	        cat $(GATE_BRANCH_CASES)/$$name.log; echo "gate-branches-bad: the $$name case passed"; exit 1; fi; \
	    grep -F "$${case#*:}" $(GATE_BRANCH_CASES)/$$name.log \
	        || { tail -5 $(GATE_BRANCH_CASES)/$$name.log; \
	             echo "gate-branches-bad: the $$name case failed elsewhere"; exit 1; }; \
	done
	@echo "gate-branches-bad: the target failed on both bad phase folders as it must"
