# =============================================================================
# dft.mk : gate-level scan shift, reset-state and memory BIST checks
# =============================================================================
# Included by the Makefile. Each check simulates a level's final netlist in
# Icarus with the kit's cell models, and fails on a mismatch, an unknown
# output, a missing file, a tool error or a time-out.

DFT_BUILD        ?= build/dft
DFT_LANE_NETLIST ?= build/fec_lane/patched/6_final.v
DFT_TOP_NETLIST  ?= build/rectorite_fec/patched/6_final.v
DFT_TIMEOUT      ?= 3600

DFT_SIM = $(NICE) $(PYTHON) tests/dft/gate_sim.py

# Cell models of the broken copies, written once for both checks, which CI
# runs side by side
$(DFT_BUILD)/bad/cells.v: tests/dft/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/dft/cell_models.py $@ > /dev/null

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The top's chains run through the partition netlist, which supplies the
# fec_lane module.
.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-fails
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(DFT_SIM) scan-shift --level fec_lane --netlist $(DFT_LANE_NETLIST) \
	  --out $(DFT_BUILD)/scan_shift_lane --timeout $(DFT_TIMEOUT)

scan-shift-top:
	$(DFT_SIM) scan-shift --level rectorite_fec --netlist $(DFT_TOP_NETLIST) \
	  --lane-netlist $(DFT_LANE_NETLIST) --out $(DFT_BUILD)/scan_shift_top --timeout $(DFT_TIMEOUT)

# Three broken copies of the partition netlist: a flop dropped from chain 1,
# and one dropped from chain 3 that becomes a plain flop, which the trace
# finds, and a flop of chain 2 with SE tied low, which the shift finds. The
# check must fail on each, and for that reason.
scan-shift-fails: $(DFT_BUILD)/bad/cells.v
	@for case in "skip-flop:1:is on no chain" "plain-flop:3:(DFFHQNx1_ASAP7_75t_L) is on no chain" \
	             "se-low:2:SCAN-SHIFT FAIL: 1 of 4 chains"; do \
	  IFS=: read -r fault chain reason <<< "$$case"; \
	  log=$(DFT_BUILD)/bad/scan_shift_$$fault.log; \
	  $(PYTHON) tests/dft/break_netlist.py --netlist $(DFT_LANE_NETLIST) --cells $(DFT_BUILD)/bad/cells.v \
	    --module fec_lane --fault $$fault --chain $$chain $(DFT_BUILD)/bad/lane_$$fault.v; \
	  if $(DFT_SIM) scan-shift --level fec_lane --netlist $(DFT_BUILD)/bad/lane_$$fault.v \
	      --out $(DFT_BUILD)/bad/scan_shift_$$fault --timeout $(DFT_TIMEOUT) > $$log 2>&1; then \
	    echo "scan-shift passed a netlist with fault $$fault"; exit 1; \
	  fi; \
	  grep -q "$$reason" $$log || { tail -5 $$log; echo "scan-shift failed, but not with: $$reason"; exit 1; }; \
	  grep -m 8 -E "FAIL|at edge|mismatches [1-9]" $$log; \
	done

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
.PHONY: four-state four-state-lane four-state-top four-state-fails
four-state: four-state-lane four-state-top

four-state-lane:
	$(DFT_SIM) four-state --level fec_lane --netlist $(DFT_LANE_NETLIST) \
	  --out $(DFT_BUILD)/four_state_lane --timeout $(DFT_TIMEOUT)

four-state-top:
	$(DFT_SIM) four-state --level rectorite_fec --netlist $(DFT_TOP_NETLIST) \
	  --lane-netlist $(DFT_LANE_NETLIST) --out $(DFT_BUILD)/four_state_top --timeout $(DFT_TIMEOUT)

# The partition with the D input of its out_valid flop left open, and with
# bist_start left unknown. The check must fail on both, and for that reason.
four-state-fails: $(DFT_BUILD)/bad/cells.v
	@$(PYTHON) tests/dft/break_netlist.py --netlist $(DFT_LANE_NETLIST) --cells $(DFT_BUILD)/bad/cells.v \
	  --module fec_lane --fault float-d --port out_valid $(DFT_BUILD)/bad/lane_float-d.v
	@for case in "float-d:$(DFT_BUILD)/bad/lane_float-d.v:" "float-input:$(DFT_LANE_NETLIST):+float=bist_start"; do \
	  IFS=: read -r name netlist plusarg <<< "$$case"; \
	  log=$(DFT_BUILD)/bad/four_state_$$name.log; \
	  if $(DFT_SIM) four-state --level fec_lane --netlist $$netlist $${plusarg:+--plusarg $$plusarg} \
	      --out $(DFT_BUILD)/bad/four_state_$$name --timeout $(DFT_TIMEOUT) > $$log 2>&1; then \
	    echo "four-state passed the $$name case"; exit 1; \
	  fi; \
	  grep -q "unknown output samples" $$log || { tail -5 $$log; echo "four-state failed, but not on an unknown output"; exit 1; }; \
	  grep -m 3 "FOUR-STATE" $$log; \
	  grep -m 1 "FOUR-STATE FAIL" $$log; \
	done

# -----------------------------------------------------------------------------
# Memory BIST
# -----------------------------------------------------------------------------
# A BIST run of all 112 macros on the top's netlist, with the partition
# netlist in every fec_lane instance, from the control port.
BIST_SIM = $(NICE) $(PYTHON) tests/dft/bist_netlist.py --netlist $(DFT_TOP_NETLIST) \
  --lane-netlist $(DFT_LANE_NETLIST) --timeout $(DFT_TIMEOUT)

.PHONY: bist-netlist bist-netlist-fails
bist-netlist:
	$(BIST_SIM) --out $(DFT_BUILD)/bist_netlist

# A read data bit held at 1 in data SRAM 3 of lane 2, then in syndrome bank 2
# of lane 5. The check must fail on both, with that macro's fail bit alone.
bist-netlist-fails:
	@mkdir -p $(DFT_BUILD)/bad
	@for case in "2:3:lane 2 data SRAM 3 (bit 31)" "5:10:lane 5 syndrome bank 2 (bit 80)"; do \
	  IFS=: read -r lane macro reason <<< "$$case"; \
	  log=$(DFT_BUILD)/bad/bist_lane$${lane}_macro$${macro}.log; \
	  if $(BIST_SIM) --fault $$lane:$$macro --out $(DFT_BUILD)/bad/bist_lane$${lane}_macro$${macro} > $$log 2>&1; then \
	    echo "bist-netlist passed with a fault in lane $$lane macro $$macro"; exit 1; \
	  fi; \
	  grep -q "BIST-NETLIST FAIL: $$reason" $$log && grep -q "BIST-NETLIST FAIL: 1 of 112 macros failed, 0 unknown" $$log || \
	    { tail -5 $$log; echo "bist-netlist failed, but not on $$reason alone"; exit 1; }; \
	  grep -E "fault planted|STATUS|BIST_FAIL|BIST-NETLIST FAIL" $$log; \
	done
