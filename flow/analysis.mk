# =============================================================================
# analysis.mk : flat timing and idle power across both levels
# =============================================================================
# Included by the Makefile, or run alone with make -f flow/analysis.mk.
# Both analyses read the levels' sign-off outputs by default. A development
# run on other netlists names them and adds --development, which allows
# missing parasitics; sign-off never uses it.

PYTHON ?= python3
NICE   ?= nice -n 10

ANALYSIS_OUT  ?= build/analysis
ANALYSIS_JOBS ?= 2

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
PARTITION_OUT     ?= build/signoff/fec_lane
TOP_OUT           ?= build/signoff/rectorite_fec
PARTITION_NETLIST ?= $(PARTITION_OUT)/layout/final.v
TOP_NETLIST       ?= $(TOP_OUT)/layout/final.v
ANALYSIS_OPTIONS  ?=

ANALYSIS_INPUTS = --partition-out $(PARTITION_OUT) --top-out $(TOP_OUT) \
                  --partition-netlist $(PARTITION_NETLIST) --top-netlist $(TOP_NETLIST) \
                  --jobs $(ANALYSIS_JOBS) $(ANALYSIS_OPTIONS)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Both modes at the slow and the fast corner, one sta session each
.PHONY: flat-timing flat-timing-fails
flat-timing:
	$(NICE) $(PYTHON) flow/flat_timing.py $(ANALYSIS_INPUTS) --out $(ANALYSIS_OUT)/flat_timing

# Mean core_clk arrival at each level's registers, func mode at SS and FF.
# The verdict on timing is flat-timing's, so only the FLAT-CLOCK lines count
# here, and the target fails without them.
FLAT_CLOCKS = $(ANALYSIS_OUT)/flat_clock_means

.PHONY: flat-clock-means
flat-clock-means:
	@mkdir -p $(ANALYSIS_OUT)
	-$(NICE) $(PYTHON) flow/flat_timing.py $(ANALYSIS_INPUTS) --modes func --corners slow fast \
	  --extra-sdc flow/flat_clock_means.sdc --out $(FLAT_CLOCKS) > $(FLAT_CLOCKS).log 2>&1
	@for corner in slow fast; do \
	  grep -q 'FLAT-CLOCK u_lane7' $(FLAT_CLOCKS)/func_$$corner.log || \
	    { echo "flat-clock-means: no figures at $$corner, see $(FLAT_CLOCKS)/func_$$corner.log"; exit 1; }; \
	  echo "func/$$corner"; grep -h '^FLAT-CLOCK' $(FLAT_CLOCKS)/func_$$corner.log; \
	done

# The check must fail on a top netlist that lacks one partition instance, on
# a core_clk period of 600 ps and on a partition parasitics file without its
# first net, each for its own reason.
FLAT_BAD            = $(ANALYSIS_OUT)/flat_timing_fails
FLAT_PARTITION_SPEF ?= $(PARTITION_OUT)/parasitics/SS.spef

flat-timing-fails:
	@mkdir -p $(FLAT_BAD)
	perl -0pe 's/\n\s*fec_lane\s+u_lane5\s*\(.*?\);//s' $(TOP_NETLIST) > $(FLAT_BAD)/top_without_lane5.v
	@if grep -Eq 'fec_lane +u_lane5 *\(' $(FLAT_BAD)/top_without_lane5.v; then echo "u_lane5 is still in the netlist"; exit 1; fi
	@if $(NICE) $(PYTHON) flow/flat_timing.py $(ANALYSIS_INPUTS) --modes func --corners slow \
	    --top-netlist $(FLAT_BAD)/top_without_lane5.v --out $(FLAT_BAD)/missing > $(FLAT_BAD)/missing.log 2>&1; then \
	  echo "flat timing passed a top without u_lane5"; exit 1; fi
	@grep -q 'FAIL: func/slow: missing instance u_lane5' $(FLAT_BAD)/missing.log || \
	  { tail -20 $(FLAT_BAD)/missing.log; echo "flat timing failed, but not on the missing instance"; exit 1; }
	@grep 'FLAT-TIMING FAIL' $(FLAT_BAD)/missing.log
	echo 'create_clock -name core_clk -period 600 [get_ports core_clk]' > $(FLAT_BAD)/tight.sdc
	@if $(NICE) $(PYTHON) flow/flat_timing.py $(ANALYSIS_INPUTS) --modes func --corners slow \
	    --extra-sdc $(FLAT_BAD)/tight.sdc --out $(FLAT_BAD)/tight > $(FLAT_BAD)/tight.log 2>&1; then \
	  echo "flat timing passed a 600 ps period"; exit 1; fi
	@grep -q 'FAIL: func/slow: [0-9]* setup violations' $(FLAT_BAD)/tight.log || \
	  { tail -20 $(FLAT_BAD)/tight.log; echo "flat timing failed, but not on setup"; exit 1; }
	@grep 'FLAT-TIMING FAIL' $(FLAT_BAD)/tight.log
	perl -0pe 's/\*D_NET .*?\*END\n//s' $(FLAT_PARTITION_SPEF) > $(FLAT_BAD)/partition_short.spef
	@if $(NICE) $(PYTHON) flow/flat_timing.py $(ANALYSIS_INPUTS) --modes func --corners slow \
	    --partition-spef $(FLAT_BAD)/partition_short.spef --out $(FLAT_BAD)/short > $(FLAT_BAD)/short.log 2>&1; then \
	  echo "flat timing passed a partition net without parasitics"; exit 1; fi
	@grep -q 'FAIL: func/slow: [0-9]* drivers have no parasitics' $(FLAT_BAD)/short.log || \
	  { tail -20 $(FLAT_BAD)/short.log; echo "flat timing failed, but not on parasitics"; exit 1; }
	@grep 'FLAT-TIMING FAIL' $(FLAT_BAD)/short.log
	@echo "flat-timing-fails: every bad input failed"

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------
# The idle and workload runs of the testbench on the RTL give the activity,
# and both levels' final netlists the power, at the typical corner.
POWER_BENCH = $(ANALYSIS_OUT)/power_bench

.PHONY: idle-power idle-power-fails
idle-power:
	$(NICE) $(PYTHON) flow/idle_power.py $(ANALYSIS_INPUTS) --bench-out $(POWER_BENCH) \
	  --out $(ANALYSIS_OUT)/idle_power

# The check must fail when the workload's run stands in for the idle run,
# which puts the ratio at 100%.
IDLE_BAD = $(ANALYSIS_OUT)/idle_power_fails

idle-power-fails:
	@mkdir -p $(IDLE_BAD)
	@if $(NICE) $(PYTHON) flow/idle_power.py $(ANALYSIS_INPUTS) --bench-out $(POWER_BENCH) \
	    --idle "+test=workload +seed=13" --out $(IDLE_BAD) > $(IDLE_BAD).log 2>&1; then \
	  echo "idle power passed with the workload as its idle run"; exit 1; fi
	@grep -q 'FAIL: idle standard-cell power is' $(IDLE_BAD).log || \
	  { tail -20 $(IDLE_BAD).log; echo "idle power failed, but not on the ratio"; exit 1; }
	@grep 'IDLE-POWER' $(IDLE_BAD).log
	@echo "idle-power-fails: the swapped run failed"
