# =============================================================================
# rectorite_fec.mk : top-level flow stages
# =============================================================================
# Included by the Makefile after its run and content_hash definitions. Every
# target builds in build/rectorite_fec, whatever DESIGN is.

TOP_BUILD   := build/rectorite_fec
TOP_VIEWS   := $(TOP_BUILD)/lane_views
TOP_SETUP   := flow/rectorite_fec/setup.tcl
TOP_SDC     := constraints/rectorite_fec.sdc
TOP_CONFIG  := signoff/rectorite_fec.toml
TOP_THREADS ?= 4

# The partition stays a black box, defined by its timing model: its RTL and
# the wrappers of its SRAMs are left out of the top's synthesis.
TOP_JSON    := designs/rectorite_fec.json
TOP_ALL_RTL := $(if $(wildcard $(TOP_JSON)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))'),\
                 rtl/common/fec_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_synchronizer.sv $(sort $(wildcard rtl/top/*.sv)))
TOP_RTL     := $(filter-out rtl/lane/% rtl/common/sram_256x64.sv rtl/common/regfile_64x64.sv,$(TOP_ALL_RTL))

# The partition's database that the views are cut from, and its parasitics
# once it is routed
LANE_DB     ?= build/fec_lane/3_place.odb
LANE_SPEF   ?=

TOP_ENV      = FLOW_DESIGN=rectorite_fec FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS) \
               FLOW_PARAMS= FLOW_RTL="$(TOP_RTL)"
TOP_OPENROAD = $(TOP_ENV) $(NICE) openroad -no_init -threads $(TOP_THREADS) -exit

# $(call top_run,LOG,COMMAND)
define top_run
	@mkdir -p $(TOP_BUILD)/logs
	@echo "[rectorite_fec] $(notdir $(1))"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "FAILED: see $(1)"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------
# The partition's database is hashed, not made: the top never starts the
# partition's own flow.
$(TOP_BUILD)/hash/lane_views: FORCE
	$(call content_hash,$(LANE_DB) $(LANE_SPEF) flow/rectorite_fec/lane_views.tcl flow/lib/platform.tcl flow/fec_lane/setup.tcl constraints/fec_lane.sdc)

$(TOP_BUILD)/hash/1_synth: $(TOP_VIEWS)/fec_lane_slow.lib FORCE
	$(call content_hash,$< $(TOP_RTL) flow/synth.tcl flow/lib/platform.tcl $(TOP_SETUP))

$(TOP_BUILD)/hash/2_1_floorplan: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/fec_lane.lef FORCE
	$(call content_hash,$(filter-out FORCE,$^) $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/floorplan.tcl)

$(TOP_BUILD)/hash/bumps: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call content_hash,$< $(TOP_SETUP) flow/bump_map.tcl)

$(TOP_BUILD)/hash/2_floorplan: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/views/rectorite_fec.bumps FORCE
	$(call content_hash,$(filter-out FORCE,$^) $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/pdn.tcl)

$(TOP_BUILD)/hash/3_1_gplace: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/place.tcl)

$(TOP_BUILD)/hash/3_place: $(TOP_BUILD)/3_1_gplace.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/place.tcl)

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
# One corner a session; the slow session also writes the abstract.
$(TOP_VIEWS)/fec_lane_%.lib: $(TOP_BUILD)/hash/lane_views
	$(call top_run,$(TOP_BUILD)/logs/lane_views_$*.log,\
	  FLOW_CORNER=$* FLOW_LANE_DB=$(LANE_DB) FLOW_LANE_SPEF=$(LANE_SPEF) FLOW_LANE_VIEWS=$(TOP_VIEWS) \
	  $(NICE) openroad -no_init -threads 1 -exit flow/rectorite_fec/lane_views.tcl)

$(TOP_VIEWS)/fec_lane.lef: $(TOP_VIEWS)/fec_lane_slow.lib
	@test -f $@

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/hash/1_synth
	$(call top_run,$(TOP_BUILD)/logs/1_synth.log,$(TOP_ENV) $(NICE) yosys -c flow/synth.tcl)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/hash/2_1_floorplan $(TOP_VIEWS)/fec_lane_fast.lib
	$(call top_run,$(TOP_BUILD)/logs/2_1_floorplan.log,$(TOP_OPENROAD) flow/rectorite_fec/floorplan.tcl)

$(TOP_BUILD)/views/rectorite_fec.bumps: $(TOP_BUILD)/hash/bumps
	$(call top_run,$(TOP_BUILD)/logs/bumps.log,$(TOP_OPENROAD) flow/bump_map.tcl)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/hash/2_floorplan
	$(call top_run,$(TOP_BUILD)/logs/2_floorplan.log,$(TOP_OPENROAD) flow/rectorite_fec/pdn.tcl)

$(TOP_BUILD)/3_1_gplace.odb: $(TOP_BUILD)/hash/3_1_gplace
	$(call top_run,$(TOP_BUILD)/logs/3_1_gplace.log,FLOW_STEP=global $(TOP_OPENROAD) flow/rectorite_fec/place.tcl)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/hash/3_place
	$(call top_run,$(TOP_BUILD)/logs/3_place.log,FLOW_STEP=detail $(TOP_OPENROAD) flow/rectorite_fec/place.tcl)

.PHONY: top-lane-views top-synth top-floorplan top-bumps top-pdn top-gplace top-place
top-lane-views: $(TOP_VIEWS)/fec_lane.lef $(TOP_VIEWS)/fec_lane_slow.lib $(TOP_VIEWS)/fec_lane_fast.lib \
                $(TOP_VIEWS)/fec_lane_typical.lib
top-synth:      $(TOP_BUILD)/1_synth.v
top-floorplan:  $(TOP_BUILD)/2_1_floorplan.odb
top-bumps:      $(TOP_BUILD)/views/rectorite_fec.bumps
top-pdn:        $(TOP_BUILD)/2_floorplan.odb
top-gplace:     $(TOP_BUILD)/3_1_gplace.odb
top-place:      $(TOP_BUILD)/3_place.odb

# -----------------------------------------------------------------------------
# Supply sources for sign-off
# -----------------------------------------------------------------------------
# The committed feed points follow the bump map; sign-off's rebuilt check
# holds the two equal.
.PHONY: top-sources
top-sources: $(TOP_BUILD)/views/rectorite_fec.bumps
	cp $(TOP_BUILD)/views/rectorite_fec.sources.toml signoff/rectorite_fec.sources.toml

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
TOP_CHECK_DB ?= $(TOP_BUILD)/3_1_gplace.odb

.PHONY: top-early
top-early: $(TOP_CHECK_DB)
	signoff run $(TOP_CONFIG) --early $(TOP_CHECK_DB)
