# =============================================================================
# rectorite_fec.mk : top-level flow stages
# =============================================================================
# Included by the Makefile after its run and content_hash definitions. Every
# target builds in build/rectorite_fec, whatever DESIGN is.

TOP_DESIGN  := rectorite_fec
TOP_BUILD   := build/$(TOP_DESIGN)
TOP_VIEWS   := $(TOP_BUILD)/lane_views
# The final files: the layout edited for the later RTL (flow/function_eco.mk)
TOP_PATCHED       := $(TOP_BUILD)/patched
TOP_PATCHED_VIEWS := $(TOP_PATCHED)/lane_views
TOP_SETUP   := flow/rectorite_fec/setup.tcl
TOP_SDC     := constraints/rectorite_fec.sdc
TOP_CONFIG  := signoff/rectorite_fec.toml
# The stages repeat exactly only at one thread count
TOP_THREADS ?= 12

# The ECO step that moves each partition's clock branch back to its
# neighbours at SS, for flat timing's port budgets (runs/analysis.rst); 0
# leaves it out. The ECO stage's hash does not follow the variable: remove
# build/rectorite_fec/hash/5_2_eco after a change.
TOP_ECO_BALANCE ?= 1

# The partition stays a black box, defined by its timing model: its RTL and
# the wrappers of its SRAMs are left out of the top's synthesis.
TOP_JSON    := designs/rectorite_fec.json
TOP_ALL_RTL := $(if $(wildcard $(TOP_JSON)),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))'),\
                 rtl/common/fec_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_synchronizer.sv $(sort $(wildcard rtl/top/*.sv)))
TOP_RTL     := $(filter-out rtl/lane/% rtl/common/sram_256x64.sv rtl/common/regfile_64x64.sv,$(TOP_ALL_RTL))

# The routed partition that the views are cut from, with its parasitics and
# layout; CI cuts them from the placed one (LANE_DB=build/fec_lane/3_place.odb
# LANE_SPEF=), which needs no routing.
LANE_DB     ?= build/fec_lane/6_final.odb
LANE_SPEF   ?= build/fec_lane/6_final.spef
LANE_GDS    ?= build/fec_lane/6_final.gds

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

# Laid out from release 1.3's RTL, like the partition (flow/function_eco.mk)
TOP_LAYOUT_RTL = $(addprefix $(BASE_RTL)/,$(TOP_RTL))

$(TOP_BUILD)/hash/1_synth: $(TOP_VIEWS)/fec_lane_slow.lib $(BASE_RTL)/rtl.done FORCE
	$(call content_hash,$< $(TOP_LAYOUT_RTL) flow/synth.tcl flow/lib/platform.tcl $(TOP_SETUP))

$(TOP_BUILD)/hash/2_1_floorplan: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/fec_lane.lef \
                                $(TOP_VIEWS)/fec_lane_slow.lib $(TOP_VIEWS)/fec_lane_fast.lib FORCE
	$(call content_hash,$(filter-out FORCE,$^) $(LIBRARY_PLACE) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/floorplan.tcl)

$(TOP_BUILD)/hash/bumps: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call content_hash,$< $(TOP_SETUP) flow/bump_map.tcl)

$(TOP_BUILD)/hash/2_floorplan: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/views/rectorite_fec.bumps FORCE
	$(call content_hash,$(filter-out FORCE,$^) $(LIBRARY_PLACE) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/pdn.tcl)

$(TOP_BUILD)/hash/3_1_gplace: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call content_hash,$< $(LIBRARY_PLACE) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/place.tcl)

$(TOP_BUILD)/hash/3_place: $(TOP_BUILD)/3_1_gplace.odb FORCE
	$(call content_hash,$< $(LIBRARY_PLACE) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/place.tcl)

$(TOP_BUILD)/hash/4_cts: $(TOP_BUILD)/3_place.odb $(TOP_VIEWS)/fec_lane_slow.latency $(TOP_VIEWS)/fec_lane_fast.latency FORCE
	$(call content_hash,$(filter-out FORCE,$^) $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/clocks.tcl flow/rectorite_fec/cts.tcl flow/rectorite_fec/mirror.tcl flow/rectorite_fec/hold.tcl)

$(TOP_BUILD)/hash/5_1_grt: $(TOP_BUILD)/4_cts.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/clocks.tcl flow/rectorite_fec/eco_clock.tcl flow/rectorite_fec/grt.tcl flow/rectorite_fec/hold.tcl)

$(TOP_BUILD)/hash/5_route: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/clocks.tcl flow/rectorite_fec/route.tcl)

$(TOP_BUILD)/hash/5_2_eco: $(TOP_BUILD)/5_route.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/clocks.tcl flow/eco_vt.tcl flow/rectorite_fec/eco_clock.tcl flow/rectorite_fec/eco.tcl flow/rectorite_fec/eco_buffers.tcl)

$(TOP_BUILD)/hash/6_final: $(TOP_BUILD)/5_2_eco.odb FORCE
	$(call content_hash,$< $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/clocks.tcl flow/rectorite_fec/finish.tcl flow/rectorite_fec/views.tcl)

# The partition's layout is hashed, not made, like its database.
$(TOP_BUILD)/hash/gds: $(TOP_BUILD)/6_final.odb FORCE
	$(call content_hash,$(TOP_BUILD)/6_final.def $(TOP_VIEWS)/fec_lane.lef $(LANE_GDS) flow/stream.py flow/lib/platform.tcl)

$(TOP_BUILD)/hash/views: $(TOP_BUILD)/6_final.gds FORCE
	$(call content_hash,$< $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/views/$(TOP_DESIGN).bumps \
	  $(LIBRARY) $(TOP_SETUP) $(TOP_SDC) flow/rectorite_fec/clocks.tcl flow/rectorite_fec/views.tcl)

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

$(TOP_VIEWS)/fec_lane_%.latency: $(TOP_VIEWS)/fec_lane_%.lib
	@test -f $@

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/hash/1_synth
	$(call top_run,$(TOP_BUILD)/logs/1_synth.log,$(TOP_ENV) FLOW_RTL="$(TOP_LAYOUT_RTL)" $(NICE) yosys -c flow/synth.tcl)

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

# Each step repairs at the slow corner, and sessions of one corner repair
# hold after it (hold.tcl): the fast corner after the tree, the fast and
# then the slow corner after global routing. The global route's balance
# step loads both corners and touches core_clk's tree only.
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/hash/4_cts
	$(call top_run,$(TOP_BUILD)/logs/4_0_cts.log,$(TOP_OPENROAD) flow/rectorite_fec/cts.tcl)
	$(call top_run,$(TOP_BUILD)/logs/4_1_cts.log,$(TOP_OPENROAD) flow/rectorite_fec/mirror.tcl)
	$(call top_run,$(TOP_BUILD)/logs/4_cts.log,FLOW_SOURCE=4_1_cts FLOW_STAGE=4_cts FLOW_CORNER=fast $(TOP_OPENROAD) flow/rectorite_fec/hold.tcl)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/hash/5_1_grt
	$(call top_run,$(TOP_BUILD)/logs/5_1_0_grt.log,FLOW_STEP=balance $(TOP_OPENROAD) flow/rectorite_fec/grt.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_1_1_grt.log,FLOW_STEP=repair $(TOP_OPENROAD) flow/rectorite_fec/grt.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_1_2_grt.log,FLOW_SOURCE=5_1_1_grt FLOW_STAGE=5_1_2_grt FLOW_CORNER=fast $(TOP_OPENROAD) flow/rectorite_fec/hold.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_1_grt.log,FLOW_SOURCE=5_1_2_grt FLOW_STAGE=5_1_grt FLOW_CORNER=slow $(TOP_OPENROAD) flow/rectorite_fec/hold.tcl)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/hash/5_route
	$(call top_run,$(TOP_BUILD)/logs/5_route.log,$(TOP_OPENROAD) flow/rectorite_fec/route.tcl)

# The ECO stage on the routed database: extraction; the partitions' branch
# balance and threshold-voltage swaps for setup in sessions of the slow
# corner, for hold in one of the fast corner, clock swaps for hold and their
# setup check; then hold buffers for each corner and detailed routing again,
# and a second round of the swaps on the new route's extraction
$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/hash/5_2_eco
	$(call top_run,$(TOP_BUILD)/logs/5_2_0_eco.log,FLOW_STEP=extract $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_0_balance.log,FLOW_ECO_BALANCE=$(TOP_ECO_BALANCE) FLOW_STEP=balance $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_1_eco.log,FLOW_ECO_BALANCE=$(TOP_ECO_BALANCE) FLOW_STEP=setup $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_2_eco.log,FLOW_STEP=hold $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_3_eco.log,FLOW_STEP=clock $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_4_eco.log,FLOW_STEP=check $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_5_eco.log,FLOW_STEP=slow $(TOP_OPENROAD) flow/rectorite_fec/eco_buffers.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_6_eco.log,FLOW_STEP=fast $(TOP_OPENROAD) flow/rectorite_fec/eco_buffers.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_6_extract.log,FLOW_ECO_ROUND=2 FLOW_STEP=extract $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_7_eco.log,FLOW_ECO_ROUND=2 FLOW_STEP=setup $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_8_eco.log,FLOW_ECO_ROUND=2 FLOW_STEP=hold $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_9_eco.log,FLOW_ECO_ROUND=2 FLOW_STEP=clock $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)
	$(call top_run,$(TOP_BUILD)/logs/5_2_eco.log,FLOW_ECO_ROUND=2 FLOW_STEP=check $(TOP_OPENROAD) flow/rectorite_fec/eco.tcl)

# The final stage also writes the netlist, DEF, SDC and parasitics beside
# the database, then the figures of each corner in a session of its own.
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/hash/6_final
	$(call top_run,$(TOP_BUILD)/logs/6_final.log,$(TOP_OPENROAD) flow/rectorite_fec/finish.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_final_slow.log,FLOW_CORNER=slow FLOW_STEP=corner $(TOP_OPENROAD) flow/rectorite_fec/views.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_final_fast.log,FLOW_CORNER=fast FLOW_STEP=corner $(TOP_OPENROAD) flow/rectorite_fec/views.tcl)
	$(call top_run,$(TOP_BUILD)/logs/6_final_typical.log,FLOW_CORNER=typical FLOW_STEP=corner $(TOP_OPENROAD) flow/rectorite_fec/views.tcl)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/hash/gds
	@test -f $(LANE_GDS) || { echo "missing $(LANE_GDS): the partition is not streamed yet"; exit 1; }
	$(call top_run,$(TOP_BUILD)/logs/6_gds.log,$(NICE) $(PYTHON_EXE) flow/stream.py rectorite_fec $(TOP_BUILD))

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# One corner a session, like the partition's views; the slow session also
# writes the abstract and both modes' constraints.
TOP_HANDOFF := $(TOP_BUILD)/handoff

$(TOP_HANDOFF)/$(TOP_DESIGN)_%.lib: $(TOP_BUILD)/hash/views
	$(call top_run,$(TOP_BUILD)/logs/views_$*.log,FLOW_CORNER=$* FLOW_STEP=views FLOW_HANDOFF=$(TOP_HANDOFF) \
	  $(TOP_OPENROAD) flow/rectorite_fec/views.tcl)

$(TOP_HANDOFF)/$(TOP_DESIGN).shift.sdc: $(TOP_BUILD)/hash/views
	$(call top_run,$(TOP_BUILD)/logs/views_shift.log,FLOW_CORNER=slow FLOW_STEP=shift FLOW_HANDOFF=$(TOP_HANDOFF) \
	  $(TOP_OPENROAD) flow/rectorite_fec/views.tcl)

$(TOP_HANDOFF)/$(TOP_DESIGN).gds: $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/$(TOP_DESIGN)_slow.lib
	cp $(TOP_BUILD)/6_final.gds $@
	cp $(TOP_BUILD)/6_final.v $(TOP_HANDOFF)/$(TOP_DESIGN).v
	cp $(TOP_BUILD)/6_final.spef $(TOP_HANDOFF)/$(TOP_DESIGN).spef
	cp $(TOP_BUILD)/views/$(TOP_DESIGN).bumps $(TOP_BUILD)/views/$(TOP_DESIGN).grid $(TOP_HANDOFF)/

# -----------------------------------------------------------------------------
# Hand-off of both levels
# -----------------------------------------------------------------------------
# The top's part of make handoff, taken from its final files, those of the
# edited layout; the partition's part is in the Makefile.
HANDOFF       ?= build/handoff
HANDOFF_TOP   := $(HANDOFF)/$(TOP_DESIGN)
TOP_GRID_DB   ?= $(TOP_PATCHED)/6_final.odb
TOP_FINAL_SDC := $(TOP_PATCHED)/handoff

# $(call handoff_run,LOG,COMMAND)
define handoff_run
	@mkdir -p $(HANDOFF)/logs $(@D)
	@echo "[handoff] $(notdir $(1))"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "FAILED: see $(1)"; exit 1; }
endef

$(HANDOFF_TOP)/$(TOP_DESIGN).gds: $(TOP_PATCHED)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP_DESIGN).v: $(TOP_PATCHED)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_PATCHED)/6_final.v $@

$(HANDOFF_TOP)/$(TOP_DESIGN).spef: $(TOP_PATCHED)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_PATCHED)/6_final.spef $@

# Both modes' constraints are written back from the edited layout, in
# sessions of the slow corner; the func one comes with the slow views.
$(TOP_FINAL_SDC)/$(TOP_DESIGN).func.sdc: $(TOP_PATCHED)/6_final.odb
	$(call top_run,$(TOP_BUILD)/logs/patched_views_func.log,FLOW_CORNER=slow FLOW_STEP=views FLOW_HANDOFF=$(TOP_FINAL_SDC) \
	  $(TOP_ENV) FLOW_BUILD=$(TOP_PATCHED) $(NICE) openroad -no_init -threads $(TOP_THREADS) -exit flow/rectorite_fec/views.tcl)

$(TOP_FINAL_SDC)/$(TOP_DESIGN).shift.sdc: $(TOP_PATCHED)/6_final.odb
	$(call top_run,$(TOP_BUILD)/logs/patched_views_shift.log,FLOW_CORNER=slow FLOW_STEP=shift FLOW_HANDOFF=$(TOP_FINAL_SDC) \
	  $(TOP_ENV) FLOW_BUILD=$(TOP_PATCHED) $(NICE) openroad -no_init -threads $(TOP_THREADS) -exit flow/rectorite_fec/views.tcl)

$(HANDOFF_TOP)/$(TOP_DESIGN).%.sdc: $(TOP_FINAL_SDC)/$(TOP_DESIGN).%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP_DESIGN).bumps: $(TOP_BUILD)/views/$(TOP_DESIGN).bumps
	@mkdir -p $(@D)
	cp $< $@

# The grid is read back from the database, not from the settings of pdn.tcl.
$(HANDOFF)/hash/top_grid: $(TOP_GRID_DB) FORCE
	$(call content_hash,$(TOP_GRID_DB) flow/grid_dump.tcl flow/lib/platform.tcl)

$(HANDOFF_TOP)/$(TOP_DESIGN).grid: $(HANDOFF)/hash/top_grid
	$(call handoff_run,$(HANDOFF)/logs/top_grid.log,\
	  GRID_DB=$(TOP_GRID_DB) GRID_OUT=$@ $(NICE) openroad -no_init -threads 1 -exit flow/grid_dump.tcl)

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/$(TOP_DESIGN),.gds .v .spef .func.sdc .shift.sdc .bumps .grid)

.PHONY: handoff-top
handoff-top: $(HANDOFF_TOP_FILES)

.PHONY: top-lane-views top-synth top-floorplan top-bumps top-pdn top-gplace top-place
.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-views
top-lane-views: $(TOP_VIEWS)/fec_lane.lef $(TOP_VIEWS)/fec_lane_slow.lib $(TOP_VIEWS)/fec_lane_fast.lib \
                $(TOP_VIEWS)/fec_lane_typical.lib
top-synth:      $(TOP_BUILD)/1_synth.v
top-floorplan:  $(TOP_BUILD)/2_1_floorplan.odb
top-bumps:      $(TOP_BUILD)/views/rectorite_fec.bumps
top-pdn:        $(TOP_BUILD)/2_floorplan.odb
top-gplace:     $(TOP_BUILD)/3_1_gplace.odb
top-place:      $(TOP_BUILD)/3_place.odb
top-cts:        $(TOP_BUILD)/4_cts.odb
top-grt:        $(TOP_BUILD)/5_1_grt.odb
top-route:      $(TOP_BUILD)/5_route.odb
top-eco:        $(TOP_BUILD)/5_2_eco.odb

top-final:      $(TOP_BUILD)/6_final.odb
top-gds:        $(TOP_BUILD)/6_final.gds
top-views:      $(foreach corner,slow fast typical,$(TOP_HANDOFF)/$(TOP_DESIGN)_$(corner).lib) \
                $(TOP_HANDOFF)/$(TOP_DESIGN).shift.sdc $(TOP_HANDOFF)/$(TOP_DESIGN).gds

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
