# =============================================================================
# unit.mk : unit and activity testbenches with their survivor cases
# =============================================================================

UNIT_OUT  ?= build/unit
UNIT_JOBS ?= 4
UNIT_RUN  := $(NICE) $(PYTHON) tests/unit/run_unit.py --jobs $(UNIT_JOBS)

.PHONY: unit-tests unit-tests-fails unit-bist
unit-tests:
	$(UNIT_RUN) --out $(UNIT_OUT)

# The partition's BIST bench alone
unit-bist:
	$(UNIT_RUN) --out $(UNIT_OUT) --bench fec_lane_bist --no-cases

# The script must fail on a change that no bench sees and on a change whose
# text is not in the RTL, each for its own reason.
unit-tests-fails:
	@mkdir -p $(UNIT_OUT)/fails
	@if $(UNIT_RUN) --out $(UNIT_OUT)/fails/unseen --bench saturating_counter \
	    --edits tests/cases/bad_survivor_edits.json > $(UNIT_OUT)/fails/unseen.log 2>&1; then \
	  echo "unit tests passed with a change that no bench sees"; exit 1; fi
	@grep -q "FAIL: bad_1 verilator+rand+reset+1: survived" $(UNIT_OUT)/fails/unseen.log || \
	  { cat $(UNIT_OUT)/fails/unseen.log; echo "unit tests failed for another reason"; exit 1; }
	@grep "FAIL" $(UNIT_OUT)/fails/unseen.log
	@if $(UNIT_RUN) --out $(UNIT_OUT)/fails/text --bench saturating_counter \
	    --edits tests/cases/bad_survivor_text.json > $(UNIT_OUT)/fails/text.log 2>&1; then \
	  echo "unit tests passed with a change that is not in the RTL"; exit 1; fi
	@grep -q "FAIL: bad_2: rtl/top/saturating_counter.sv: the text to change occurs 0 times" $(UNIT_OUT)/fails/text.log || \
	  { cat $(UNIT_OUT)/fails/text.log; echo "unit tests failed for another reason"; exit 1; }
	@grep "FAIL" $(UNIT_OUT)/fails/text.log
