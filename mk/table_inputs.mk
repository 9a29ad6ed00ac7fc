# Table macro inputs

# The check reads the final netlist of VIEWS by default. Set TABLE_INPUTS_NETLIST to check another
# netlist, or run table-inputs-synth for the synthesized one.
TABLE_INPUTS_NETLIST ?= $(FINAL_NETLIST)
TABLE_INPUTS_SOURCE = $(if $(filter $(FINAL_NETLIST),$(TABLE_INPUTS_NETLIST)),$(VIEWS)/12_final.odb,\
    $(TABLE_INPUTS_NETLIST))
TABLE_INPUTS_LOG ?= $(CHECKS)/table_inputs.log
TABLE_INPUTS_CASE = $(BAD_CASE)/table_inputs
.PHONY: table-inputs-check table-inputs-synth table-inputs-check-bad table-inputs-synth-bad

# Every input of the curve banks and exposure tables, and the data pins of the AXI registers that take
# their read data, must come from registers that change only at clock edges. A core register on the
# way may have no asynchronous clear or set, because the core reset would then move a macro pin inside
# its setup or hold window.
table-inputs-check: $(TABLE_INPUTS_SOURCE)
	@mkdir -p $(dir $(TABLE_INPUTS_LOG))
	@echo "table inputs check: $(TABLE_INPUTS_NETLIST)"
	@python3 scripts/check_table_inputs.py $(TABLE_INPUTS_NETLIST) $(LIBERTY) | tee $(TABLE_INPUTS_LOG)

table-inputs-synth: $(NETLIST)
	@$(MAKE) --no-print-directory table-inputs-check TABLE_INPUTS_NETLIST=$(NETLIST) \
	    TABLE_INPUTS_LOG=$(CHECKS)/table_inputs_synth.log

# The check must fail on a netlist in which a register that enables a curve bank is cleared by the
# core reset.
table-inputs-check-bad: $(TABLE_INPUTS_SOURCE)
	@mkdir -p $(TABLE_INPUTS_CASE)
	@python3 tests/cases/table_reset_planted.py $(TABLE_INPUTS_NETLIST) $(TABLE_INPUTS_CASE)/planted.v \
	    $(TABLE_INPUTS_CASE)/expected.txt $(LIBERTY) \
	    || { echo "table-inputs-check-bad: no fault could be planted in $(TABLE_INPUTS_NETLIST)"; exit 1; }
	@if $(MAKE) --no-print-directory table-inputs-check TABLE_INPUTS_NETLIST=$(TABLE_INPUTS_CASE)/planted.v \
	    TABLE_INPUTS_LOG=$(TABLE_INPUTS_CASE)/check.log > $(TABLE_INPUTS_CASE)/run.log 2>&1; then \
	    tail -5 $(TABLE_INPUTS_CASE)/run.log; \
	    echo "table-inputs-check-bad: the check passed the planted reset"; exit 1; fi
	@grep -F -f $(TABLE_INPUTS_CASE)/expected.txt $(TABLE_INPUTS_CASE)/run.log \
	    || { tail -5 $(TABLE_INPUTS_CASE)/run.log; \
	    echo "table-inputs-check-bad: the check failed for another reason"; exit 1; }
	@grep -E "^table inputs: .* failures$$|^[0-9]+ passed, [0-9]+ failed$$" $(TABLE_INPUTS_CASE)/run.log
	@echo "table-inputs-check-bad: the check failed on the planted reset as it must"

# the bad case on the synthesized netlist, for continuous integration
table-inputs-synth-bad: $(NETLIST)
	@$(MAKE) --no-print-directory table-inputs-check-bad TABLE_INPUTS_NETLIST=$(NETLIST)
