# Proofs on the final netlist

FINAL_EQUIVALENCE ?= $(BUILD)/equivalence_final
FOLDED_NETLIST = $(FINAL_EQUIVALENCE)_folded.v
.PHONY: final-equivalence clone-check clone-check-bad

# Prove the final netlist equal to the RTL.
# Each clock gate clone is replaced by a buffer on its original's gated clock first, because the proof
# finds no partner for a clone's latch and ends without an answer. Only clones whose clock, enable and
# test enable match their original's are folded, so a miswired clone stops the proof. The stages
# come from the synthesis of BUILD, which is not made when VIEWS names another folder.
final-equivalence: $(VIEWS)/12_final.odb
	@test -d $(SYNTH)/stages || { echo "final-equivalence: no synthesis stages in $(SYNTH)"; exit 1; }
	@python3 scripts/clone_fold.py $(FINAL_NETLIST) $(FOLDED_NETLIST) $(LIBERTY)
	$(call equivalence_against,$(FOLDED_NETLIST),$(RTL_FILES),$(SYNTH)/stages,$(FINAL_EQUIVALENCE))

# Check every clock gate clone of the final netlist against its original.
clone-check: $(VIEWS)/12_final.odb
	@mkdir -p $(CHECKS)
	@echo "clone check: $(FINAL_NETLIST)"
	@python3 scripts/check_clones.py $(FINAL_NETLIST) $(LIBERTY) | tee $(CHECKS)/clones.log

# The check must fail on a clone whose enable is moved to the enable net of another gate, and on a clone
# whose test enable is tied low.
clone-check-bad: $(VIEWS)/12_final.odb
	@mkdir -p $(BAD_CASE)
	@for case in enable test; do \
	    python3 tests/cases/clone_miswired.py $$case $(FINAL_NETLIST) $(BAD_CASE)/clone_$$case.v $(LIBERTY) \
	        || { echo "clone-check-bad: no $$case case could be planted in $(FINAL_NETLIST)"; exit 1; }; \
	    if $(MAKE) --no-print-directory clone-check FINAL_NETLIST=$(BAD_CASE)/clone_$$case.v CHECKS=$(BAD_CASE) \
	        > $(BAD_CASE)/clone_$$case.log 2>&1; then \
	        cat $(BAD_CASE)/clone_$$case.log; echo "clone-check-bad: the check passed a clone with its $$case miswired"; exit 1; fi; \
	    grep -E '^FAIL .* comes from .*, the original.s from' $(BAD_CASE)/clone_$$case.log \
	        || { tail -5 $(BAD_CASE)/clone_$$case.log; echo "clone-check-bad: the $$case case failed for another reason"; exit 1; }; \
	done
	@echo "clone-check-bad: the check failed on both cases as it must"
