# Urtite-SAE physical design flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= build/flow
LIB_DIR := build/flow/lib
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith(("tb/", "model/"))))')

SDC_sae_tile ?= constraints/sae_tile_func.sdc
SDC_sae ?= constraints/sae_func.sdc

TILE := $(BUILD)/sae_tile
TOP := $(BUILD)/sae

# The top is placed, clocked and globally routed on the views of the tile after its clock
# tree (TILE_VIEWS_FROM=cts), so that it can go ahead while the tile is routed. Its
# detailed route needs only the tile's outline, and its ECO and final stages read the
# routed tile's views. The earlier views put tile outputs up to 13 ps later at FF than
# the routed tile's (run 17), which the ECO stage's hold repair then meets.
# TILE_VIEWS_FROM=final waits for the routed tile, and TILE_VIEWS_FROM=place gives the
# views of the placed tile, whose clock pin still drives every sink unbuffered and so
# serves the top's placement only.
TILE_VIEWS_FROM ?= cts
FINAL_VIEWS := $(TILE)/final_views
ifeq ($(TILE_VIEWS_FROM),place)
VIEWS := $(TILE)/abstract
else ifeq ($(TILE_VIEWS_FROM),final)
VIEWS := $(FINAL_VIEWS)
else
VIEWS := $(TILE)/abstract_cts
endif

.PHONY: test libs check-floorplan-tile check-floorplan-top check-floorplan-negative flow tile top place synth-tile floorplan-tile pdn-tile place-tile abstract-tile abstract-cts-tile \
	synth-top floorplan-top pdn-top place-top cts-tile grt-tile route-tile eco-tile final-tile cts-top grt-top route-top eco-top final-top \
	clean-flow FORCE

# Landing checks, as CI runs them
test:
	bash scripts/landing.sh

# Floorplan and scan targets of a placed level, and the check's own negative test
check-floorplan-tile: $(TILE)/place.odb
	LEVEL=sae_tile ODB=$< openroad -exit -no_splash flow/checks/floorplan.tcl

check-floorplan-top: $(TOP)/place.odb
	LEVEL=sae ODB=$< TILE_VIEWS_DIR=$(VIEWS) openroad -exit -no_splash flow/checks/floorplan.tcl

check-floorplan-negative: $(TILE)/place.odb
	LEVEL=sae_tile ODB=$< OUT=$(BUILD)/checks openroad -exit -no_splash flow/checks/floorplan_negative.tcl

flow: place
place: tile top
tile: place-tile abstract-tile
top: place-top

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
pdn-tile: $(TILE)/pdn.odb
place-tile: $(TILE)/place.odb $(TILE)/place.png
abstract-tile: $(TILE)/abstract/sae_tile.lef
abstract-cts-tile: $(TILE)/abstract_cts/sae_tile.lef $(TILE)/abstract_cts/sae_tile_ss.lib $(TILE)/abstract_cts/sae_tile_ff.lib

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb $(TOP)/place.png

cts-tile: $(TILE)/cts.odb
grt-tile: $(TILE)/grt.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/eco.odb
final-tile: $(TILE)/final.odb
cts-top: $(TOP)/cts.odb
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.odb

clean-flow:
	rm -rf $(BUILD)/sae_tile $(BUILD)/sae

# Uncompressed kit Liberty, which ABC needs
LIBS := $(foreach corner,SS FF TT,$(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(corner)_nldm_211120 \
	INVBUF_$(vt)_$(corner)_nldm_220122 OA_$(vt)_$(corner)_nldm_211120 SIMPLE_$(vt)_$(corner)_nldm_211120 \
	SEQ_$(vt)_$(corner)_nldm_220123,$(LIB_DIR)/asap7sc7p5t_$(group).lib)))

# RVT logic, which only the ECO stage's hold swaps use
LIBS += $(foreach corner,SS FF TT,$(foreach group,AO_RVT_$(corner)_nldm_211120 INVBUF_RVT_$(corner)_nldm_220122 \
	OA_RVT_$(corner)_nldm_211120 SIMPLE_RVT_$(corner)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib))

libs: $(LIBS)

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB)/$*.lib.gz ]; then zcat $(KIT_LIB)/$*.lib.gz > $@; else cp $(KIT_LIB)/$*.lib $@; fi

# A stage reruns when the hash of its inputs changes, not their dates
%.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1) level, $(2) input checkpoint, $(3) script, $(4) corners, $(5) SDC, $(6) log name, $(7) more settings
define openroad
	env $(7) BUILD=$(BUILD) TILE_VIEWS_DIR=$(if $(filter eco final,$(6)),$(FINAL_VIEWS),$(VIEWS)) LEVEL=$(1) OUT=$(BUILD)/$(1) IN=$(2) SDC=$(5) SETTINGS=flow/settings_$(1).tcl FLOW_DIR=flow \
	  LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) CORNERS="$(4)" FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER \
	  /usr/bin/time -v -o $(BUILD)/$(1)/$(6).time openroad -no_init -exit $(3) > $(BUILD)/$(1)/$(6).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(6).log; exit 1; }
endef

define yosys
	env BUILD=$(BUILD) TILE_VIEWS_DIR=$(VIEWS) LEVEL=$(1) OUT=$(BUILD)/$(1) SETTINGS=flow/settings_$(1).tcl FLOW_DIR=flow LIB_DIR=$(LIB_DIR) \
	  FLOW_HOME=$(FLOW_HOME) RTL_FILES="$(RTL_FILES)" \
	  /usr/bin/time -v -o $(BUILD)/$(1)/synth.time yosys -c flow/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
endef

# Smaller palette keeps the picture under 300 KB
define picture
	convert $(1).full.png -colors 32 $(1).png
	rm $(1).full.png
endef

# Tile
$(TILE)/synth.sig: flow/synth.tcl flow/abc.script flow/settings_sae_tile.tcl $(RTL_FILES) | $(LIBS)
$(TILE)/synth.v: $(TILE)/synth.sig
	$(call yosys,sae_tile)

$(TILE)/floorplan.sig: flow/open.tcl flow/scan.tcl flow/floorplan_tile.tcl flow/settings_sae_tile.tcl $(SDC_sae_tile) $(TILE)/synth.v
$(TILE)/floorplan.odb: $(TILE)/floorplan.sig
	$(call openroad,sae_tile,netlist,flow/floorplan_tile.tcl,ss ff,$(SDC_sae_tile),floorplan)

$(TILE)/pdn.sig: flow/open.tcl flow/pdn_tile.tcl flow/settings_sae_tile.tcl $(SDC_sae_tile) $(TILE)/floorplan.odb
$(TILE)/pdn.odb: $(TILE)/pdn.sig
	$(call openroad,sae_tile,$(TILE)/floorplan.odb,flow/pdn_tile.tcl,ss ff,$(SDC_sae_tile),pdn)

$(TILE)/place.sig: flow/open.tcl flow/place.tcl flow/stitch.tcl flow/settings_sae_tile.tcl $(SDC_sae_tile) $(TILE)/pdn.odb
$(TILE)/place.odb $(TILE)/place.png &: $(TILE)/place.sig
	$(call openroad,sae_tile,$(TILE)/pdn.odb,flow/place.tcl,ss ff,$(SDC_sae_tile),place)
	$(call picture,$(TILE)/place)

# Views for the top, one corner per session
$(TILE)/abstract.sig: flow/open.tcl flow/abstract.tcl flow/lef_outline.tcl flow/settings_sae_tile.tcl $(SDC_sae_tile) $(TILE)/place.odb
$(TILE)/abstract/sae_tile.lef $(TILE)/abstract/sae_tile_ss.lib $(TILE)/abstract/sae_tile_ff.lib &: $(TILE)/abstract.sig
	@mkdir -p $(TILE)/abstract
	$(call openroad,sae_tile,$(TILE)/place.odb,flow/abstract.tcl,ss,$(SDC_sae_tile),abstract_ss,VIEWS=1)
	$(call openroad,sae_tile,$(TILE)/place.odb,flow/abstract.tcl,ff,$(SDC_sae_tile),abstract_ff,VIEWS=1)

$(TILE)/abstract_cts.sig: flow/open.tcl flow/abstract.tcl flow/lef_outline.tcl flow/settings_sae_tile.tcl $(SDC_sae_tile) $(TILE)/cts.odb
$(TILE)/abstract_cts/sae_tile.lef $(TILE)/abstract_cts/sae_tile_ss.lib $(TILE)/abstract_cts/sae_tile_ff.lib &: $(TILE)/abstract_cts.sig
	@mkdir -p $(TILE)/abstract_cts
	$(call openroad,sae_tile,$(TILE)/cts.odb,flow/abstract.tcl,ss,$(SDC_sae_tile),abstract_cts_ss,VIEWS=1 VIEWS_OUT=$(TILE)/abstract_cts CLOCK_TREE=1)
	$(call openroad,sae_tile,$(TILE)/cts.odb,flow/abstract.tcl,ff,$(SDC_sae_tile),abstract_cts_ff,VIEWS=1 VIEWS_OUT=$(TILE)/abstract_cts CLOCK_TREE=1)

# Top
TILE_VIEWS := $(VIEWS)/sae_tile.lef $(VIEWS)/sae_tile_ss.lib $(VIEWS)/sae_tile_ff.lib

$(TOP)/synth.sig: flow/synth.tcl flow/abc.script flow/settings_sae.tcl $(RTL_FILES) | $(LIBS)
$(TOP)/synth.v: $(TOP)/synth.sig
	$(call yosys,sae)

$(TOP)/floorplan.sig: flow/open.tcl flow/scan.tcl flow/floorplan_top.tcl flow/settings_sae.tcl $(SDC_sae) $(TOP)/synth.v $(TILE_VIEWS)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sig
	$(call openroad,sae,netlist,flow/floorplan_top.tcl,ss ff,$(SDC_sae),floorplan)

$(TOP)/pdn.sig: flow/open.tcl flow/pdn_top.tcl flow/settings_sae.tcl $(SDC_sae) $(TOP)/floorplan.odb $(TILE_VIEWS)
$(TOP)/pdn.odb: $(TOP)/pdn.sig
	$(call openroad,sae,$(TOP)/floorplan.odb,flow/pdn_top.tcl,ss ff,$(SDC_sae),pdn)

# The top's scan chains run through the tiles, so their length is an input
$(TILE)/scan.txt: $(TILE)/floorplan.odb

$(TOP)/place.sig: flow/open.tcl flow/place.tcl flow/stitch.tcl flow/settings_sae.tcl $(SDC_sae) $(TOP)/pdn.odb $(TILE_VIEWS) \
	$(TILE)/scan.txt
$(TOP)/place.odb $(TOP)/place.png &: $(TOP)/place.sig
	$(call openroad,sae,$(TOP)/pdn.odb,flow/place.tcl,ss ff,$(SDC_sae),place)
	$(call picture,$(TOP)/place)

# Later stages plug in here, each reading the checkpoint before it
define later_stage
$(BUILD)/$(1)/$(2).sig: flow/open.tcl flow/$(2).tcl flow/settings_$(1).tcl $(wildcard flow/backend_$(1).tcl) $$(SDC_$(1)) $(BUILD)/$(1)/$(3).odb
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	$$(call openroad,$(1),$(BUILD)/$(1)/$(3).odb,flow/$(2).tcl,$$(or $$(CORNERS_$(1)_$(2)),ss ff),$$(SDC_$(1)),$(2))
endef

# The top's ECO stage also times the typical corner, as sign-off does, with the tile's
# slow view standing in for its typical one: run 19 met hold at SS and FF and missed it
# by 0.5 ps at TT on a tile input, where the slow view's hold time meets typical cells
CORNERS_sae_eco := ss ff tt

$(foreach level,sae_tile sae,$(eval $(call later_stage,$(level),cts,place)))
$(foreach level,sae_tile sae,$(eval $(call later_stage,$(level),grt,cts)))
$(foreach level,sae_tile sae,$(eval $(call later_stage,$(level),route,grt)))
$(foreach level,sae_tile sae,$(eval $(call later_stage,$(level),eco,route)))
$(foreach level,sae_tile sae,$(eval $(call later_stage,$(level),final,eco)))
$(TILE)/eco.odb $(TOP)/eco.odb $(TILE)/final.odb $(TOP)/final.odb: | $(LIBS)
$(TILE)/eco.sig $(TOP)/eco.sig $(TILE)/final.sig $(TOP)/final.sig: flow/rvt.tcl
$(TILE)/eco.sig $(TOP)/eco.sig: flow/eco_route.tcl
$(TOP)/eco.sig: flow/eco_sae.tcl

# The top's ECO stage also times its ports flat, through the tile's netlist and extraction
$(TILE)/final.v $(TILE)/final_ss.spef $(TILE)/final_ff.spef: $(TILE)/final.odb
$(TOP)/eco.sig: flow/flat_budgets.tcl flow/flat_reference.tcl flow/boundary_spef.tcl constraints/sae_shift.sdc \
	$(TILE)/final.v $(TILE)/final_ss.spef $(TILE)/final_ff.spef

# The final stage writes the tile's views, one corner per session
$(TILE)/final.sig: flow/lef_outline.tcl
$(TILE)/final_views/sae_tile.lef $(TILE)/final_views/sae_tile_ss.lib $(TILE)/final_views/sae_tile_ff.lib: $(TILE)/final.odb

# The project's own checks beyond sign-off, and the hand-off views
include scripts/checks.mk
include scripts/views.mk

# The top's later stages time the tiles through their views
$(TOP)/cts.sig $(TOP)/grt.sig $(TOP)/route.sig: $(TILE_VIEWS)
$(TOP)/cts.sig: flow/cts_gates.tcl flow/cts_ports.tcl
$(TOP)/eco.sig $(TOP)/final.sig: $(FINAL_VIEWS)/sae_tile.lef $(FINAL_VIEWS)/sae_tile_ss.lib $(FINAL_VIEWS)/sae_tile_ff.lib

# Both levels to GDS, then sign-off of each and the project's own checks. Once the tile
# has its clock tree, its routing and the top's placement, tree and global route run side
# by side, 10 and 4 threads. Each make runs the signature rule of every stage that it
# passes, so the top's make starts a minute after the tile's, once that one has passed the
# tile's earlier stages; holding the tile's views with -o instead made a make of the top's
# stages rebuild the tile's synthesis (run 23). The tile's sign-off then runs alone, since
# the kernel ended the top's detailed route (25 to 32 GB) for memory beside it in runs 22
# and 23. The views build three at a time with 4 threads each, and the project checks four
# at a time, since the top's flat sessions and the longer checks take about 9 GB each. The
# thread counts are pinned, so that a rerun repeats the layout: 14 threads for each
# OpenROAD stage outside the overlap and 10 sign-off jobs on this 15-core, 47 GB machine.
SIGNOFF_THREADS ?= 14
SIGNOFF_TILE_THREADS ?= 10
SIGNOFF_TOP_THREADS ?= 4
SIGNOFF_JOBS ?= 10
.PHONY: signoff
signoff:
	$(MAKE) abstract-cts-tile THREADS=$(SIGNOFF_THREADS)
	$(MAKE) final-tile THREADS=$(SIGNOFF_TILE_THREADS) & tile=$$!; \
	sleep 60; \
	$(MAKE) grt-top THREADS=$(SIGNOFF_TOP_THREADS) || { wait $$tile; exit 1; }; \
	wait $$tile
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/sae_tile.toml -D flow=$(BUILD) --out build/signoff/sae_tile -j $(SIGNOFF_JOBS) \
	  > build/signoff/sae_tile.log 2>&1 || status=1; \
	tail -5 build/signoff/sae_tile.log; \
	$(MAKE) final-top THREADS=$(SIGNOFF_THREADS) || exit 1; \
	signoff run signoff/sae.toml -D flow=$(BUILD) --out build/signoff/sae -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -j 3 views VIEWS_THREADS=4 || status=1; \
	$(MAKE) -k -j 4 checks || status=1; \
	exit $$status
