# =============================================================================
# gate_equivalence.mk : update-unit registers under the old and new gate
# =============================================================================

PYTHON ?= python3
NICE   ?= nice -n 10

GATE_OUT       ?= build/gate_equiv
GATE_REFERENCE ?= 54c98f6
GATE_JOBS      ?= 3

GATE_RUN = $(NICE) $(PYTHON) tests/gate_equivalence/gate_equivalence.py --reference $(GATE_REFERENCE) --jobs $(GATE_JOBS)

# Every register of syndrome_update in every cycle of the bench's runs, the
# working tree's gate against that of release 1.0
.PHONY: gate-equivalence gate-equivalence-fails
gate-equivalence:
	$(GATE_RUN) --out $(GATE_OUT)

# The same gate without its form_valid term must give a register difference
# in the rotation run. Dropping rotate would not do, since no run of the bench
# has rotate as the only open term. The reference bench is shared with the
# main target.
GATE_BAD = $(GATE_OUT)/fails

gate-equivalence-fails:
	@mkdir -p $(GATE_BAD)
	perl -pe 's/\|\s*form_valid\s*(?=\|\s*arrival_valid)//' rtl/lane/syndrome_update.sv > $(GATE_BAD)/syndrome_update.sv
	@if cmp -s rtl/lane/syndrome_update.sv $(GATE_BAD)/syndrome_update.sv; then \
	  echo "form_valid is still in the gate enable"; exit 1; fi
	@if $(GATE_RUN) --candidate $(GATE_BAD)/syndrome_update.sv --out $(GATE_BAD) --reference-out $(GATE_OUT)/reference \
	    --run "+test=rotation +seed=11" > $(GATE_BAD).log 2>&1; then \
	  echo "gate equivalence passed a gate without form_valid"; exit 1; fi
	@grep -q 'FAIL: test=rotation,seed=11: first difference at cycle' $(GATE_BAD).log || \
	  { tail -20 $(GATE_BAD).log; echo "gate equivalence failed, but not on a register difference"; exit 1; }
	@grep 'gate-equivalence: FAIL' $(GATE_BAD).log
	@echo "gate-equivalence-fails: the gate without form_valid failed"
