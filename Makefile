# =============================================================================
# Makefile : flow stages, checks and continuous integration
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SUFFIXES:
.DELETE_ON_ERROR:

DESIGN   ?= fec_lane
THREADS  ?= 8
PYTHON   ?= python3
PYTHON_EXE ?= $(or $(shell printenv PYTHON_EXE),python3)
NICE     ?= nice -n 10
DECODERS ?=

export TMPDIR := /tmp

# -----------------------------------------------------------------------------
# Level settings
# -----------------------------------------------------------------------------
# A trial value of DECODERS builds in a folder of its own and leaves the
# RTL default alone.
BUILD   := build/$(DESIGN)$(if $(DECODERS),/decoders_$(DECODERS))
PARAMS  := $(if $(DECODERS),DECODERS=$(DECODERS))
RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')
SDC     := constraints/$(DESIGN).sdc
SETUP   := flow/$(DESIGN)/setup.tcl
LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
# The procedures of the clock tree and routing stages are not used before them
LIBRARY_PLACE := $(filter-out flow/lib/clock.tcl flow/lib/route.tcl,$(LIBRARY))
CONFIG  := signoff/$(DESIGN).toml
# Release 1.3's RTL, which both levels are laid out from (flow/function_eco.mk)
BASE_RTL  := build/base_rtl
ECO_PATCH := flow/function_eco.patch

export FLOW_DESIGN  := $(DESIGN)
export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_PARAMS  := $(PARAMS)
export FLOW_RTL     := $(RTL)

OPENROAD = $(NICE) openroad -no_init -threads $(THREADS) -exit

# $(call run,LOG,COMMAND): the tool's output goes to its log, and its tail
# to the terminal when it fails.
define run
	@mkdir -p $(BUILD)/logs
	@echo "[$(DESIGN)] $(notdir $(1))"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "FAILED: see $(1)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates.
# Each hash file is rewritten only when its value moves, and the stage's
# output depends on it alone.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# The layout is synthesized from release 1.3's RTL (flow/function_eco.mk)
LAYOUT_RTL = $(addprefix $(BASE_RTL)/,$(RTL))

$(BUILD)/hash/1_synth: $(BASE_RTL)/rtl.done FORCE
	$(call content_hash,$(LAYOUT_RTL) flow/synth.tcl flow/lib/platform.tcl $(SETUP),$(PARAMS))

$(BUILD)/hash/2_floorplan: $(BUILD)/1_synth.v FORCE
	$(call content_hash,$< $(LIBRARY_PLACE) $(SETUP) $(SDC) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl)

$(BUILD)/hash/3_1_gplace: $(BUILD)/2_floorplan.odb FORCE
	$(call content_hash,$< $(LIBRARY_PLACE) $(SETUP) $(SDC) flow/$(DESIGN)/place.tcl)

$(BUILD)/hash/3_place: $(BUILD)/3_1_gplace.odb FORCE
	$(call content_hash,$< $(LIBRARY_PLACE) $(SETUP) $(SDC) flow/$(DESIGN)/place.tcl)

$(BUILD)/hash/4_cts: $(BUILD)/3_place.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(SETUP) $(SDC) flow/$(DESIGN)/cts.tcl)

$(BUILD)/hash/5_1_grt: $(BUILD)/4_cts.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(SETUP) $(SDC) flow/$(DESIGN)/grt.tcl)

$(BUILD)/hash/5_route: $(BUILD)/5_1_grt.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(SETUP) $(SDC) flow/$(DESIGN)/route.tcl)

# Timing repair on the routed database: threshold-voltage swaps, which keep
# every cell's footprint and wire
$(BUILD)/hash/5_2_eco: $(BUILD)/5_route.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(SETUP) $(SDC) flow/eco_vt.tcl flow/$(DESIGN)/eco.tcl)

$(BUILD)/hash/6_final: $(BUILD)/5_2_eco.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(SETUP) $(SDC) flow/$(DESIGN)/finish.tcl)

$(BUILD)/hash/gds: $(BUILD)/6_final.odb FORCE
	$(call content_hash,$(BUILD)/6_final.def flow/stream.py flow/lib/platform.tcl)

# The top's own stage rules, which use run and content_hash
-include flow/rectorite_fec.mk

# RTL changes made in the routed layout of both levels
-include flow/function_eco.mk

# RTL coverage of the bench
-include flow/coverage.mk
-include flow/bench_model.mk

# Unit and activity testbenches, and the sign-off survivors that they catch
-include flow/unit.mk

# Update-unit registers under the release's clock gate and the working tree's
-include flow/gate_equivalence.mk

# The project's own checks on the final netlists
-include flow/dft.mk
-include flow/analysis.mk

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(BUILD)/1_synth.v: $(BUILD)/hash/1_synth
	$(call run,$(BUILD)/logs/1_synth.log,FLOW_RTL="$(LAYOUT_RTL)" $(NICE) yosys -c flow/synth.tcl)
	@$(PYTHON) flow/unit_cells.py $(BUILD)/reports/synth_units.json | tee $(BUILD)/reports/synth_units.txt
	@$(PYTHON) flow/vt_share.py --report $@ | tee $(BUILD)/reports/synth_vt.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/hash/2_floorplan
	$(call run,$(BUILD)/logs/2_floorplan.log,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

$(BUILD)/3_1_gplace.odb: $(BUILD)/hash/3_1_gplace
	$(call run,$(BUILD)/logs/3_1_gplace.log,FLOW_STEP=global $(OPENROAD) flow/$(DESIGN)/place.tcl)

$(BUILD)/3_place.odb: $(BUILD)/hash/3_place
	$(call run,$(BUILD)/logs/3_place.log,FLOW_STEP=detail $(OPENROAD) flow/$(DESIGN)/place.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/hash/4_cts
	$(call run,$(BUILD)/logs/4_cts.log,$(OPENROAD) flow/$(DESIGN)/cts.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/hash/5_1_grt
	$(call run,$(BUILD)/logs/5_1_grt.log,$(OPENROAD) flow/$(DESIGN)/grt.tcl)

$(BUILD)/5_route.odb: $(BUILD)/hash/5_route
	$(call run,$(BUILD)/logs/5_route.log,$(OPENROAD) flow/$(DESIGN)/route.tcl)

# The final stage also writes the netlist, DEF and parasitics beside the
# database.
$(BUILD)/6_final.odb: $(BUILD)/hash/6_final
	$(call run,$(BUILD)/logs/6_final.log,$(OPENROAD) flow/$(DESIGN)/finish.tcl)

$(BUILD)/5_2_eco.odb: $(BUILD)/hash/5_2_eco
	$(call run,$(BUILD)/logs/5_2_0_eco.log,FLOW_STEP=extract $(OPENROAD) flow/$(DESIGN)/eco.tcl)
	$(call run,$(BUILD)/logs/5_2_1_eco.log,FLOW_STEP=setup $(OPENROAD) flow/$(DESIGN)/eco.tcl)
	$(call run,$(BUILD)/logs/5_2_2_eco.log,FLOW_STEP=hold $(OPENROAD) flow/$(DESIGN)/eco.tcl)
	$(call run,$(BUILD)/logs/5_2_eco.log,FLOW_STEP=buffers $(OPENROAD) flow/$(DESIGN)/eco.tcl)

$(BUILD)/6_final.gds: $(BUILD)/hash/gds
	$(call run,$(BUILD)/logs/6_gds.log,$(NICE) $(PYTHON_EXE) flow/stream.py $(DESIGN) $(BUILD))

.PHONY: synth floorplan gplace place cts grt route eco final gds
synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
gplace:    $(BUILD)/3_1_gplace.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_route.odb
eco:       $(BUILD)/5_2_eco.odb
final:     $(BUILD)/6_final.odb
gds:       $(BUILD)/6_final.gds

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# check-gates: no unconstrained endpoint, no SDC name that matches nothing,
# legal macros, every supply pin on the grid. check-floorplan: the placed
# design and the settings against the floorplan targets.
CHECK_DB ?= $(BUILD)/3_1_gplace.odb

.PHONY: check-gates check-floorplan check-gates-fails check-floorplan-fails
# The constraint gates read the SDC in func mode, since the flow's own mode
# leaves the test controls untimed. Shift mode is left to sign-off: with a
# clock gate's test enable held at 1, OpenSTA passes no clock through it.
check-gates: $(CHECK_DB)
	$(call run,$(BUILD)/logs/check_gates.log,SIGNOFF_MODE=func FLOW_CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_gates.tcl)
	@grep "^FLOW-CHECK" $(BUILD)/logs/check_gates.log

check-floorplan: $(CHECK_DB)
	$(call run,$(BUILD)/logs/check_floorplan.log,FLOW_CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/$(DESIGN)/check_floorplan.tcl)
	@grep "^FLOW-CHECK" $(BUILD)/logs/check_floorplan.log

# The gates must fail on overlapping macros, a cell off the supply net, an
# SDC name that matches nothing and an output without a delay.
check-gates-fails: $(CHECK_DB)
	@mkdir -p $(BUILD)/logs
	FLOW_CHECK_DB=$(CHECK_DB) FLOW_BAD_DB=$(BUILD)/bad_gates.odb \
	  $(OPENROAD) tests/cases/bad_gates.tcl > $(BUILD)/logs/bad_gates.log 2>&1
	@if SIGNOFF_MODE=func FLOW_CHECK_DB=$(BUILD)/bad_gates.odb FLOW_CHECK_SDC=tests/cases/bad_constraints.sdc \
	    $(OPENROAD) flow/check_gates.tcl > $(BUILD)/logs/check_bad_gates.log 2>&1; then \
	  echo "check-gates passed a bad layout"; exit 1; fi
	@grep "^FLOW-CHECK" $(BUILD)/logs/check_bad_gates.log | cut -c1-150

# The floorplan check must fail on a layout with a port off the spine edge
# and a data SRAM turned the wrong way.
check-floorplan-fails: $(CHECK_DB)
	@mkdir -p $(BUILD)/logs
	FLOW_CHECK_DB=$(CHECK_DB) FLOW_BAD_DB=$(BUILD)/bad_floorplan.odb \
	  $(OPENROAD) tests/cases/bad_floorplan.tcl > $(BUILD)/logs/bad_floorplan.log 2>&1
	@if FLOW_CHECK_DB=$(BUILD)/bad_floorplan.odb $(OPENROAD) flow/$(DESIGN)/check_floorplan.tcl \
	    > $(BUILD)/logs/check_bad_floorplan.log 2>&1; then \
	  echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@grep "^FLOW-CHECK" $(BUILD)/logs/check_bad_floorplan.log

# The SLVT share of a netlist, at most 32% of the instances
VT_NETLIST ?= $(BUILD)/3_place.v
.PHONY: check-vt
check-vt:
	$(PYTHON) flow/vt_share.py $(VT_NETLIST)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: early
early: $(CHECK_DB)
	signoff run $(CONFIG) --early $(CHECK_DB)

# -----------------------------------------------------------------------------
# Hand-off views of the partition
# -----------------------------------------------------------------------------
# GDS, abstract, Liberty at each corner (one session a corner), netlist,
# parasitics and constraints of the routed partition
LANE_HANDOFF := build/fec_lane/handoff

# The final files of the partition are those of its edited layout, and the
# top's own stages take the views of the layout that they were built on
# (flow/function_eco.mk).
FINAL_LANE_DB    := build/fec_lane/patched/6_final.odb
FINAL_LANE_SPEF  := build/fec_lane/patched/6_final.spef
FINAL_LANE_GDS   := build/fec_lane/patched/6_final.gds
FINAL_LANE_VIEWS := $(TOP_PATCHED_VIEWS)

.PHONY: lane-handoff
lane-handoff:
	$(MAKE) DESIGN=fec_lane gds patched-gds
	$(MAKE) top-lane-views LANE_DB=build/fec_lane/6_final.odb LANE_SPEF=build/fec_lane/6_final.spef
	$(MAKE) top-patched-views
	@mkdir -p $(LANE_HANDOFF)
	cp $(FINAL_LANE_GDS)           $(LANE_HANDOFF)/fec_lane.gds
	cp $(basename $(FINAL_LANE_DB)).v $(LANE_HANDOFF)/fec_lane.v
	cp $(FINAL_LANE_SPEF)          $(LANE_HANDOFF)/fec_lane.spef
	cp constraints/fec_lane.sdc    $(LANE_HANDOFF)/fec_lane.sdc
	cp $(FINAL_LANE_VIEWS)/fec_lane.lef $(LANE_HANDOFF)/
	cp $(FINAL_LANE_VIEWS)/fec_lane_slow.lib $(FINAL_LANE_VIEWS)/fec_lane_typical.lib \
	   $(FINAL_LANE_VIEWS)/fec_lane_fast.lib $(LANE_HANDOFF)/

# -----------------------------------------------------------------------------
# Hand-off of both levels
# -----------------------------------------------------------------------------
# One folder with the views of both levels, built from the committed sources:
# the partition's layout, abstract, models at three corners, netlist,
# parasitics and constraints of both modes, the top's layout, netlist,
# parasitics and constraints of both modes, the bump map and each level's
# supply grid. The partition is finished first, since the top only hashes its
# views. The top's rules are in flow/rectorite_fec.mk.
HANDOFF_LANE    := $(HANDOFF)/fec_lane
HANDOFF_SOURCES := rtl designs constraints flow signoff Makefile

.PHONY: handoff handoff-lane
handoff:
	@if [ -n "$$(git status --porcelain -- $(HANDOFF_SOURCES))" ]; then \
	  git status --short -- $(HANDOFF_SOURCES); echo "handoff: the sources above are not committed"; exit 1; fi
	$(MAKE) DESIGN=fec_lane gds patched-gds
	$(MAKE) DESIGN=fec_lane handoff-lane
	$(MAKE) handoff-top
	commit=$$(git rev-parse HEAD) && cd $(HANDOFF) && { echo "# commit $$commit"; sha256sum fec_lane/* $(TOP_DESIGN)/*; } > SHA256SUMS
	@echo "handoff: $(HANDOFF), $$(grep -vc '^#' $(HANDOFF)/SHA256SUMS) files"

$(HANDOFF_LANE)/fec_lane.gds: $(FINAL_LANE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/fec_lane.v: $(FINAL_LANE_DB)
	@mkdir -p $(@D)
	cp $(basename $(FINAL_LANE_DB)).v $@

$(HANDOFF_LANE)/fec_lane.spef: $(FINAL_LANE_DB)
	@mkdir -p $(@D)
	cp $(FINAL_LANE_SPEF) $@

$(HANDOFF_LANE)/fec_lane.lef: $(FINAL_LANE_VIEWS)/fec_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/fec_lane_%.lib: $(FINAL_LANE_VIEWS)/fec_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The SDC of each mode is written back from the final layout, with the port
# budgets tied to their reference registers.
$(HANDOFF)/hash/lane_sdc: $(FINAL_LANE_DB) FORCE
	$(call content_hash,$(FINAL_LANE_DB) $(FINAL_LANE_SPEF) flow/lane_sdc.tcl flow/lib/platform.tcl flow/fec_lane/setup.tcl constraints/fec_lane.sdc)

$(HANDOFF_LANE)/fec_lane.%.sdc: $(HANDOFF)/hash/lane_sdc
	$(call handoff_run,$(HANDOFF)/logs/lane_sdc_$*.log,\
	  FLOW_MODE=$* FLOW_LANE_DB=$(FINAL_LANE_DB) FLOW_LANE_SPEF=$(FINAL_LANE_SPEF) FLOW_LANE_SDC=$@ \
	  $(NICE) openroad -no_init -threads 1 -exit flow/lane_sdc.tcl)

$(HANDOFF)/hash/lane_grid: $(FINAL_LANE_DB) FORCE
	$(call content_hash,$(FINAL_LANE_DB) flow/grid_dump.tcl flow/lib/platform.tcl)

$(HANDOFF_LANE)/fec_lane.grid: $(HANDOFF)/hash/lane_grid
	$(call handoff_run,$(HANDOFF)/logs/lane_grid.log,\
	  GRID_DB=$(FINAL_LANE_DB) GRID_OUT=$@ $(NICE) openroad -no_init -threads 1 -exit flow/grid_dump.tcl)

HANDOFF_LANE_FILES := $(addprefix $(HANDOFF_LANE)/fec_lane,.gds .lef _slow.lib _typical.lib _fast.lib \
                        .v .spef .func.sdc .shift.sdc .grid)

handoff-lane: $(HANDOFF_LANE_FILES)

# -----------------------------------------------------------------------------
# Partition model check
# -----------------------------------------------------------------------------
# The partition's timing model at each corner against its own port timing on
# the final layout: every input's setup and hold requirement and every
# output's clock to output at the budget load. The threshold is 5 ps, a sixth
# of the setup uncertainty; the model's rounding and the interpolation of its
# load tables stay well under 1 ps.
LIB_CHECK_OUT       ?= build/lib_check
LIB_CHECK_VIEWS     ?= $(FINAL_LANE_VIEWS)
LIB_CHECK_THRESHOLD ?= 5
LIB_CHECK_CORNERS   := slow typical fast

$(LIB_CHECK_OUT)/hash/ports: $(FINAL_LANE_DB) FORCE
	$(call content_hash,$(FINAL_LANE_DB) $(FINAL_LANE_SPEF) flow/lib_check.tcl flow/lib/platform.tcl flow/fec_lane/setup.tcl constraints/fec_lane.sdc)

# One corner a session
$(LIB_CHECK_OUT)/fec_lane_%.ports: $(LIB_CHECK_OUT)/hash/ports
	@mkdir -p $(@D)
	@echo "[lib-check] $* port timing"
	@FLOW_CORNER=$* FLOW_LANE_DB=$(FINAL_LANE_DB) FLOW_LANE_SPEF=$(FINAL_LANE_SPEF) LIB_CHECK_FIGURES=$@ \
	  $(NICE) openroad -no_init -threads 1 -exit flow/lib_check.tcl > $(LIB_CHECK_OUT)/ports_$*.log 2>&1 || \
	  { rm -f $@; tail -40 $(LIB_CHECK_OUT)/ports_$*.log; echo "FAILED: see $(LIB_CHECK_OUT)/ports_$*.log"; exit 1; }

LIB_CHECK_INPUTS := $(foreach corner,$(LIB_CHECK_CORNERS),$(LIB_CHECK_VIEWS)/fec_lane_$(corner).lib $(LIB_CHECK_OUT)/fec_lane_$(corner).ports)

.PHONY: lib-check lib-check-fails
lib-check: $(LIB_CHECK_INPUTS)
	$(PYTHON) flow/lib_check.py --threshold $(LIB_CHECK_THRESHOLD) --report $(LIB_CHECK_OUT)/lib_check.txt \
	  $(foreach corner,$(LIB_CHECK_CORNERS),--corner $(corner) $(LIB_CHECK_VIEWS)/fec_lane_$(corner).lib $(LIB_CHECK_OUT)/fec_lane_$(corner).ports)

# The check must fail on a slow model with in_valid's rising setup 20 ps
# later, and on one without the pin in_sob, each for its own reason.
LIB_CHECK_BAD := $(LIB_CHECK_OUT)/fails

lib-check-fails: $(LIB_CHECK_VIEWS)/fec_lane_slow.lib $(LIB_CHECK_OUT)/fec_lane_slow.ports
	@mkdir -p $(LIB_CHECK_BAD)
	perl -0pe 's/(pin\("in_valid"\)\s*\{(?:(?!pin\().)*?setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\(")([-0-9.]+)/$$1 . sprintf("%.5f", $$2 + 20)/se' \
	  $(LIB_CHECK_VIEWS)/fec_lane_slow.lib > $(LIB_CHECK_BAD)/late_setup.lib
	@if cmp -s $(LIB_CHECK_VIEWS)/fec_lane_slow.lib $(LIB_CHECK_BAD)/late_setup.lib; then echo "in_valid's setup was not moved"; exit 1; fi
	@if $(PYTHON) flow/lib_check.py --listed 1000 --threshold $(LIB_CHECK_THRESHOLD) \
	    --corner slow $(LIB_CHECK_BAD)/late_setup.lib $(LIB_CHECK_OUT)/fec_lane_slow.ports > $(LIB_CHECK_BAD)/late_setup.log 2>&1; then \
	  echo "lib-check passed a model with a late setup"; exit 1; fi
	@grep -q 'LIB-CHECK FAIL slow: in_valid setup rise: .* difference +20.00 ps' $(LIB_CHECK_BAD)/late_setup.log || \
	  { tail -20 $(LIB_CHECK_BAD)/late_setup.log; echo "lib-check failed, but not on in_valid's setup"; exit 1; }
	@grep 'LIB-CHECK FAIL slow: in_valid' $(LIB_CHECK_BAD)/late_setup.log
	perl -0pe 's/\n\s*pin\("in_sob"\)\s*\{.*?\n    \}(?=\n)//s' $(LIB_CHECK_VIEWS)/fec_lane_slow.lib > $(LIB_CHECK_BAD)/no_in_sob.lib
	@if grep -q 'pin("in_sob")' $(LIB_CHECK_BAD)/no_in_sob.lib; then echo "in_sob is still in the model"; exit 1; fi
	@if $(PYTHON) flow/lib_check.py --listed 1000 --threshold $(LIB_CHECK_THRESHOLD) \
	    --corner slow $(LIB_CHECK_BAD)/no_in_sob.lib $(LIB_CHECK_OUT)/fec_lane_slow.ports > $(LIB_CHECK_BAD)/no_in_sob.log 2>&1; then \
	  echo "lib-check passed a model without in_sob"; exit 1; fi
	@grep -q 'LIB-CHECK FAIL slow: in_sob has figures but is missing from the model' $(LIB_CHECK_BAD)/no_in_sob.log || \
	  { tail -20 $(LIB_CHECK_BAD)/no_in_sob.log; echo "lib-check failed, but not on the missing pin"; exit 1; }
	@grep 'LIB-CHECK FAIL slow: in_sob' $(LIB_CHECK_BAD)/no_in_sob.log
	@echo "lib-check-fails: every bad model failed"

# -----------------------------------------------------------------------------
# Sign-off of both levels
# -----------------------------------------------------------------------------
# Both levels from the committed sources to GDS, the full sign-off run of
# each, and the project's own checks on the final netlists, each with its
# run on a bad input. Every step runs; the target fails at the end if any
# step failed. It takes hours and stays outside CI.
#
# Steps run side by side where their inputs allow, each with its log in
# build/signoff-logs: the partition's sign-off run while the top is built
# (on SIGNOFF_LANE_JOBS cores beside the top's TOP_THREADS), the top's run
# beside the partition's own checks and the netlist simulations, and the
# flat timing and idle power last, since they read both runs' parasitics.
# The top's run waits for the partition's, whose report its levels check
# reads.
SIGNOFF_LOGS      := build/signoff-logs
SIGNOFF_LANE_JOBS ?= 3
SIGNOFF_OPTIONS   ?=

# $(call signoff_group,STEP...): the steps one after another, each
# "name|command"; the group fails if any step failed
SIGNOFF_STEP = signoff_step() { \
  local name=$${1%%|*} command=$${1\#*|} start=$$(date +%s); \
  echo "== $$name: $$command ($$(date +%T))"; \
  if $$command > $(SIGNOFF_LOGS)/$$name.log 2>&1; then \
    echo "passed: $$name in $$(( $$(date +%s) - start )) s"; \
  else \
    tail -15 $(SIGNOFF_LOGS)/$$name.log; \
    echo "FAILED: $$name after $$(( $$(date +%s) - start )) s, see $(SIGNOFF_LOGS)/$$name.log"; return 1; \
  fi; }; \
  signoff_group() { local failed=0 step; for step in "$$@"; do signoff_step "$$step" || failed=1; done; return $$failed; }

SIGNOFF_LANE_RUN := \
  "lane_signoff|signoff run signoff/fec_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/fec_lane"
SIGNOFF_LANE_STEPS := \
  "check_vt|$(MAKE) DESIGN=fec_lane check-vt VT_NETLIST=build/fec_lane/patched/6_final.v" \
  "check_floorplan|$(MAKE) DESIGN=fec_lane check-floorplan CHECK_DB=build/fec_lane/patched/6_final.odb" \
  "lib_check|$(MAKE) lib-check lib-check-fails" \
  "unit_tests|$(MAKE) unit-tests unit-tests-fails UNIT_JOBS=2"
SIGNOFF_TOP_STEPS := \
  "top_signoff|signoff run signoff/rectorite_fec.toml -j $(THREADS) $(SIGNOFF_OPTIONS) --out build/signoff/rectorite_fec"
SIGNOFF_NETLIST_STEPS := \
  "scan_shift|$(MAKE) scan-shift scan-shift-fails" \
  "four_state|$(MAKE) four-state four-state-fails" \
  "bist_netlist|$(MAKE) bist-netlist bist-netlist-fails"
SIGNOFF_LAST_STEPS := \
  "flat_timing|$(MAKE) flat-timing flat-timing-fails" \
  "idle_power|$(MAKE) idle-power idle-power-fails"

.PHONY: signoff
signoff:
	$(MAKE) lane-handoff
	@mkdir -p $(SIGNOFF_LOGS)
	@$(SIGNOFF_STEP); failed=0; \
	signoff_group $(SIGNOFF_LANE_RUN) & lane_run=$$!; \
	if $(MAKE) top-gds top-patched-gds; then \
	  wait $$lane_run || failed=1; \
	  signoff_group $(SIGNOFF_LANE_STEPS) & lane=$$!; \
	  signoff_group $(SIGNOFF_TOP_STEPS) & top=$$!; \
	  signoff_group $(SIGNOFF_NETLIST_STEPS) || failed=1; \
	  wait $$top || failed=1; \
	  wait $$lane || failed=1; \
	  signoff_group $(SIGNOFF_LAST_STEPS) || failed=1; \
	else \
	  echo "FAILED: top-gds"; failed=1; wait $$lane_run; \
	fi; \
	echo "signoff: logs in $(SIGNOFF_LOGS)"; exit $$failed

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# ci-bench: the top's RTL and bench under sign-off, with mutants.
# ci-coverage: the RTL line and branch coverage of the bench (at least 90%
# each), the bench against the model's decoder outcomes, and the failing
# cases of both.
# ci-unit: the unit and activity testbenches, each survivor case that they
# must catch, and the script's failing cases.
# ci-place: the partition through global placement, its gates and floorplan
# targets with their failing cases, and the early sign-off run on the
# placed database.
# ci-top: the partition's scan shift and reset-state checks on its placed
# netlist, each also on a broken copy, then the top synthesized on the
# placed partition's views and the early sign-off run on its netlist.
#
# The parts run side by side, each with its log in build/ci. Sign-off of the
# bench takes most of the cores for its own jobs, since the mutants are the
# longest part, and the other parts share the rest as make jobs. OpenROAD
# keeps the same thread count on every machine, since the global placer's
# result depends on it.
CI_CORES       ?= $(shell nproc)
CI_THREADS     ?= 2
CI_FLOW_JOBS   := $(shell echo $$(( $(CI_CORES) > 2 ? ($(CI_CORES) * 2 + 2) / 5 : 1 )))
CI_UNIT_JOBS   := $(shell echo $$(( $(CI_CORES) > 7 ? $(CI_CORES) / 4 : 1 )))
CI_BENCH_CORES := $(shell echo $$(( $(CI_CORES) > $(CI_FLOW_JOBS) + $(CI_UNIT_JOBS) ? $(CI_CORES) - $(CI_FLOW_JOBS) - $(CI_UNIT_JOBS) : 1 )))
CI_LOGS        := build/ci

# ci_step NAME COMMAND...: the command's output goes to its own log, and
# the log's tail to the terminal when it fails
CI_STEP = ci_step() { \
  local name=$$1 start=$$(date +%s); shift; mkdir -p $(CI_LOGS); \
  if "$$@" > $(CI_LOGS)/$$name.log 2>&1; then \
    echo "[ci] $$name passed in $$(( $$(date +%s) - start )) s"; \
  else \
    tail -40 $(CI_LOGS)/$$name.log; \
    echo "[ci] $$name FAILED after $$(( $$(date +%s) - start )) s: see $(CI_LOGS)/$$name.log"; return 1; \
  fi; }

.PHONY: ci ci-parts ci-bench ci-coverage ci-unit ci-place ci-top
.PHONY: ci-gates ci-floorplan ci-lane-early ci-scan-shift ci-four-state ci-top-level
ci:
	@echo "[ci] $(CI_CORES) cores: sign-off of the bench on $(CI_BENCH_CORES), unit benches on $(CI_UNIT_JOBS), the flow on $(CI_FLOW_JOBS) jobs, OpenROAD on $(CI_THREADS) threads"
	@$(MAKE) --no-print-directory -k -j $$(( $(CI_FLOW_JOBS) + 1 )) -O DESIGN=fec_lane THREADS=$(CI_THREADS) ci-parts

ci-parts: ci-bench ci-unit ci-top ci-place ci-coverage

# Bench
ci-bench:
	@$(CI_STEP); ci_step bench signoff run signoff/rectorite_fec.toml --only lock,design,bench,mutants \
	  -j $(CI_BENCH_CORES) --out build/signoff/ci-bench

ci-coverage:
	@$(CI_STEP); ci_step coverage $(MAKE) coverage coverage-fails bench-model bench-model-fails COVERAGE_JOBS=1

ci-unit:
	@$(CI_STEP); ci_step unit $(MAKE) unit-tests unit-tests-fails UNIT_JOBS=$(CI_UNIT_JOBS)

# Partition through global placement. The checks take the placed database
# as it is (-o), since sub-makes that rehash the stages side by side would
# race on the hash files.
ci-place: ci-gates ci-floorplan ci-lane-early

ci-gates: $(BUILD)/3_1_gplace.odb
	@$(CI_STEP); ci_step gates $(MAKE) -o $< check-gates check-gates-fails

ci-floorplan: $(BUILD)/3_1_gplace.odb
	@$(CI_STEP); ci_step floorplan $(MAKE) -o $< check-floorplan check-floorplan-fails

ci-lane-early: $(BUILD)/3_1_gplace.odb
	@$(CI_STEP); ci_step lane-early signoff run signoff/fec_lane.toml -j 1 --early $(BUILD)/3_1_gplace.odb

# Placed partition and the top
ci-top: ci-top-level ci-scan-shift ci-four-state

ci-scan-shift: $(BUILD)/3_place.odb $(DFT_BUILD)/bad/cells.v
	@$(CI_STEP); ci_step scan-shift $(MAKE) scan-shift-lane scan-shift-fails DFT_LANE_NETLIST=$(BUILD)/3_place.v

ci-four-state: $(BUILD)/3_place.odb $(DFT_BUILD)/bad/cells.v
	@$(CI_STEP); ci_step four-state $(MAKE) four-state-lane four-state-fails DFT_LANE_NETLIST=$(BUILD)/3_place.v

ci-top-level: $(BUILD)/3_place.odb
	@$(CI_STEP); \
	ci_step top-synth $(MAKE) top-lane-views top-synth LANE_DB=$(BUILD)/3_place.odb LANE_SPEF= && \
	ci_step top-early signoff run signoff/rectorite_fec.toml -j $(CI_FLOW_JOBS) --early build/rectorite_fec/1_synth.v

# -----------------------------------------------------------------------------
# Trials
# -----------------------------------------------------------------------------
# Synthesis of the partition at every accepted DECODERS value, four runs at
# a time, with a table of cells per unit.
.PHONY: decoders
decoders:
	$(MAKE) -j4 $(foreach value,3 4 5 6,build/fec_lane/decoders_$(value)/1_synth.v.done)

build/fec_lane/decoders_%/1_synth.v.done: FORCE
	$(MAKE) DESIGN=fec_lane DECODERS=$* synth

.PHONY: clean
clean:
	rm -rf build/$(DESIGN)
