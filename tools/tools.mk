# tool commands

# synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# layout
LAYOUT = laypnr -threads $(NUM_THREADS) -no_splash -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl

# floorplan check and its bad case, on a stage's DEF
LAYOUT_CHECK = laypnr -threads $(NUM_THREADS) -no_splash -exit -no_init

# Messages in a layout log that stop the flow: a constraint that names nothing, and an endpoint
# that no constraint reaches.
LAYOUT_FAILURES = \[WARNING STA-[0-9]+\] .*not found|unconstrained endpoint

# Run one layout stage: $(call layout_stage,script,log), or with more variables for the script,
# $(call layout_stage,script,log,NAME=value ...).
define layout_stage
	@mkdir -p $(dir $(2))
	@echo "layout: $(strip $(1) $(3))"
	@start=$$(date +%s); \
	$(3) FLOW_DIR=$(FLOW) NETLIST=$(NETLIST) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/$(1).tcl > $(2) 2>&1 \
	    || { tail -30 $(2); echo "layout: $(1) failed, see $(2)"; exit 1; }; \
	if grep -E '$(LAYOUT_FAILURES)' $(2); then echo "layout: $(1) stopped, see $(2)"; exit 1; fi; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

# equivalence
REFERENCE = gatesyn ref
EQCHECK = eqcheck

# Prove a netlist of the flow against the RTL: $(call equivalence,netlist).
define equivalence
$(call equivalence_against,$(1),$(RTL_FILES),$(SYNTH)/stages,$(EQUIVALENCE))
endef

# simulation of a netlist, in four states, with the cell models and without their timing
SIMULATOR = poppy sim -nospecify --threads 1

# Run a testbench on a netlist: $(call netlist_simulation,netlist,testbench,top,log).
# The simulator exits 1 on $error, which the testbenches raise on every failure.
define netlist_simulation
	@mkdir -p $(dir $(4))
	@echo "simulation: $(3) on $(1)"
	@$(SIMULATOR) $(CELL_MODELS) $(1) $(2) --top $(3) > $(4) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|passed, .* failed' $(4); \
	[ $$status -eq 0 ] || echo "simulation: $(3) failed, see $(4)"; \
	exit $$status
endef

# tools the checks need
TOOL_COMMANDS = signoff gatesyn laypnr openroad verilator yosys eqcheck poppy klayout

.PHONY: tools-present
tools-present:
	@missing=0; \
	for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] && echo "tools: all present"

# Run a layout stage in a folder of its own: $(call layout_stage_in,folder,script,log,NAME=value ...).
define layout_stage_in
	@mkdir -p $(dir $(3))
	@echo "layout: $(strip $(2) in $(1))"
	@start=$$(date +%s); \
	$(4) FLOW_DIR=$(1) NETLIST=$(NETLIST) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) flow/$(2).tcl > $(3) 2>&1 \
	    || { tail -30 $(3); echo "layout: $(2) failed, see $(3)"; exit 1; }; \
	if grep -E '$(LAYOUT_FAILURES)' $(3); then echo "layout: $(2) stopped, see $(3)"; exit 1; fi; \
	echo "layout: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Prove a netlist against RTL: $(call equivalence_against,netlist,RTL files,synthesis stages,folder).
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with its inputs
# one level below. Scan is compared in functional mode, with scan_en held low and the scan outputs
# taken off both designs.
define equivalence_against
	@rm -rf $(4) && mkdir -p $(4)/inputs
	@echo "equivalence: $(1) against $(words $(2)) RTL files"
	@start=$$(date +%s); \
	$(REFERENCE) --top milksnake $(foreach lib,$(LIBERTY),--lib $(lib)) --remove-port scan_out \
	    -o $(4)/inputs/reference.v $(2) > $(4)/reference.log 2>&1 \
	    || { tail -20 $(4)/reference.log; exit 1; }; \
	cp -r $(3) $(4)/inputs/stages; \
	perl -0pe 's{^(module\s+milksnake\s*\()(.*?)(\);)}{ my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
	    $$ports =~ s/\s*\bscan_out\b\s*,?//; $$ports =~ s/,\s*$$//; "$$head$$ports$$tail" }sme; \
	    s/^(\s*)output\s+\[7:0\]\s+scan_out;/$$1wire [7:0] scan_out;/m' $(1) > $(4)/inputs/netlist.v; \
	sed -e 's|@LIBERTY@|$(foreach lib,$(LIBERTY),'"'"'$(lib)'"'"',)|; s|,\]|]|; s|@THREADS@|$(NUM_THREADS)|' \
	    tools/equivalence.yaml > $(4)/job.yaml; \
	cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; \
	tail -5 check.log; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# SRAM access counts on the workload, RTL in four states with the monitor of tests/power bound to the
# SRAM wrappers: $(call sram_reads_run,file list,log,period in ns).
SRAM_READS_SIMULATOR = poppy sim -nospecify --threads 1
define sram_reads_run
	@mkdir -p $(dir $(2))
	@echo "simulation: workload on $(1) with the SRAM monitor"
	@start=$$(date +%s); \
	$(SRAM_READS_SIMULATOR) -f $(1) --top milksnake_tb --seed 1 +test=workload +seed=1 +period_ns=$(3) > $(2) 2>&1 \
	    || { tail -20 $(2); echo "simulation: workload failed, see $(2)"; exit 1; }; \
	echo "simulation: workload took $$(( $$(date +%s) - start )) s"
endef

# RTL simulation of the lockstep bench, in four states
LOCKSTEP_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps --threads 1
LOCKSTEP_TIMEOUT = 900

# Run the lockstep bench once, as a shell command: $(call lockstep_run,file list,seed,log,plusargs).
# It succeeds only when the simulator exits 0 and the log ends the run with LOCKSTEP PASS.
define lockstep_run
{ timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_SIMULATOR) -f $(1) --top lockstep_tb --seed $(2) +seed=$(2) $(4) \
    > $(3) 2>&1; status=$$?; \
  grep -E '^LOCKSTEP (PASS|FAIL)' $(3) || { tail -15 $(3); echo "lockstep: no result in $(3), exit $$status"; }; \
  [ $$status -eq 0 ] && grep -q '^LOCKSTEP PASS' $(3) && ! grep -q '^LOCKSTEP FAIL' $(3); }
endef
