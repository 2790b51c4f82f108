# Hand-off views of both levels from their final databases

# Where the views go and which build's final databases they are read from
VIEWS_OUT ?= $(BUILD)/views
VIEWS_FROM ?= $(BUILD)
VIEWS_THREADS ?= 2
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# Kit Liberty of one corner: the LVT and SLVT groups that open.tcl reads, and the RVT
# logic that rvt.tcl reads
corner_tag = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
kit_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(call corner_tag,$(1))_nldm_211120 \
	INVBUF_$(vt)_$(call corner_tag,$(1))_nldm_220122 OA_$(vt)_$(call corner_tag,$(1))_nldm_211120 \
	SIMPLE_$(vt)_$(call corner_tag,$(1))_nldm_211120 SEQ_$(vt)_$(call corner_tag,$(1))_nldm_220123,\
	$(LIB_DIR)/asap7sc7p5t_$(group).lib)) \
	$(foreach group,AO_RVT_$(call corner_tag,$(1))_nldm_211120 INVBUF_RVT_$(call corner_tag,$(1))_nldm_220122 \
	OA_RVT_$(call corner_tag,$(1))_nldm_211120 SIMPLE_RVT_$(call corner_tag,$(1))_nldm_211120,\
	$(LIB_DIR)/asap7sc7p5t_$(group).lib)
SRAM_LIB := $(KIT_LIB)/fakeram7_64x256.lib

VIEW_FILES = $(foreach level,sae_tile sae,$(addprefix $(VIEWS_OUT)/$(level)/$(level),.gds .lef .v _pg.v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner)_early.lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc)))

# $(1) level, $(2) view, $(3) corners, $(4) SDC, $(5) log name, $(6) more settings
define views_openroad
	env VIEW=$(2) LEVEL=$(1) IN=$(VIEWS_FROM)/$(1)/final.odb VIEWS_DIR=$(VIEWS_OUT)/$(1) OUT=$(VIEWS_OUT)/$(1) \
	  SPEF=$(VIEWS_OUT)/$(1)/$(1)_%c.spef SDC=$(4) CORNERS="$(3)" SETTINGS=flow/settings_$(1).tcl FLOW_DIR=flow \
	  BUILD=$(BUILD) TILE_VIEWS_DIR=$(VIEWS_OUT)/logs/sae_tile/model LIB_DIR=$(LIB_DIR) THREADS=$(VIEWS_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(6) \
	  /usr/bin/time -v -o $(VIEWS_OUT)/logs/$(1)/$(5).time openroad -no_init -exit flow/views.tcl \
	  > $(VIEWS_OUT)/logs/$(1)/$(5).log 2>&1 || { tail -20 $(VIEWS_OUT)/logs/$(1)/$(5).log; exit 1; }
endef

# The final stage writes these beside its database
define final_outputs
$(VIEWS_FROM)/$(1)/final.gds $(VIEWS_FROM)/$(1)/final_ss.spef $(VIEWS_FROM)/$(1)/final_ff.spef: $(VIEWS_FROM)/$(1)/final.odb
endef

# The tile's model of one corner, which the top's model and SDC of that corner read
tile_lib = $(if $(filter sae,$(1)),$(VIEWS_OUT)/logs/sae_tile/model/sae_tile_$(2).lib)

define level_views
$(VIEWS_OUT)/logs/$(1)/gds.sig: $(VIEWS_FROM)/$(1)/final.gds
$(VIEWS_OUT)/$(1)/$(1).gds: $(VIEWS_OUT)/logs/$(1)/gds.sig
	@mkdir -p $$(@D)
	cp $(VIEWS_FROM)/$(1)/final.gds $$@

# ASAP7 has one set of extraction rules, so the final stage extracts once and every
# corner gets the same SPEF. Typical reuses the slow file.
$(VIEWS_OUT)/logs/$(1)/spef.sig: $(VIEWS_FROM)/$(1)/final_ss.spef $(VIEWS_FROM)/$(1)/final_ff.spef
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef) &: $(VIEWS_OUT)/logs/$(1)/spef.sig
	@mkdir -p $(VIEWS_OUT)/$(1)
	cp $(VIEWS_FROM)/$(1)/final_ss.spef $(VIEWS_OUT)/$(1)/$(1)_ss.spef
	cp $(VIEWS_FROM)/$(1)/final_ss.spef $(VIEWS_OUT)/$(1)/$(1)_tt.spef
	cp $(VIEWS_FROM)/$(1)/final_ff.spef $(VIEWS_OUT)/$(1)/$(1)_ff.spef

$(VIEWS_OUT)/logs/$(1)/layout.sig: flow/views.tcl flow/lef_outline.tcl $(VIEWS_FROM)/$(1)/final.odb
$(VIEWS_OUT)/$(1)/$(1).lef $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1)_pg.v &: $(VIEWS_OUT)/logs/$(1)/layout.sig
	@mkdir -p $(VIEWS_OUT)/$(1)
	$$(call views_openroad,$(1),layout,ss,none,layout)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call level_lib,$(1),$(corner))) $(eval $(call flat_lib,$(1),$(corner))))
$(foreach mode,$(VIEW_MODES),$(eval $(call level_sdc,$(1),$(mode))))
endef

# Timing model of one corner, from the functional SDC with every mode's paths free
model_lib = $(VIEWS_OUT)/logs/$(1)/model/$(1)_$(2).lib
clock_slews = $(VIEWS_OUT)/logs/$(1)/model/clock_slews_$(2).txt

define level_lib
$(VIEWS_OUT)/logs/$(1)/model_$(2).sig: flow/open.tcl flow/rvt.tcl flow/views.tcl flow/settings_$(1).tcl constraints/$(1)_func.sdc \
	$(VIEWS_FROM)/$(1)/final.odb $(VIEWS_OUT)/$(1)/$(1)_$(2).spef $(call kit_libs,$(2)) $(SRAM_LIB) $(call tile_lib,$(1),$(2))
$(call model_lib,$(1),$(2)) $(call clock_slews,$(1),$(2)) &: $(VIEWS_OUT)/logs/$(1)/model_$(2).sig
	@mkdir -p $$(@D)
	$$(call views_openroad,$(1),lib,$(2),constraints/$(1)_func.sdc,lib_$(2),VIEWS=1 VIEWS_DIR=$$(@D))
endef

# The Liberty views are the model with every port arc moved to flat timing of the delivered
# netlists and SPEF with the OCV derates, because write_timing_model leaves them out and gives
# one clock to output table for early and late. The flat sessions drive the clock ports with
# the slew of the SDC's clock driver but not its delay, which the chip's own buffer adds. The early file carries
# the earliest clock to output for hold analysis. A flat session of the top takes about
# 9 GB. The flow's own tile views, which the top's sign-off reads, are the model as written.
flat_dir = $(VIEWS_OUT)/logs/$(1)/flat
flat_netlists = $(if $(filter sae,$(1)),sae/sae.v sae/sae_$(2).spef) sae_tile/sae_tile.v sae_tile/sae_tile_$(2).spef

define flat_lib
$(VIEWS_OUT)/logs/$(1)/flat_$(2).sig: scripts/views_flat.tcl flow/boundary_spef.tcl \
	constraints/$(1)_func.sdc \
	$(addprefix $(VIEWS_OUT)/,$(call flat_netlists,$(1),$(2))) $(call clock_slews,$(1),$(2)) $(call kit_libs,$(2)) $(SRAM_LIB)
$(call flat_dir,$(1))/flat_$(2).txt: $(VIEWS_OUT)/logs/$(1)/flat_$(2).sig
	@mkdir -p $$(@D)
	ln -sf $(addprefix $(abspath $(VIEWS_OUT))/,$(call flat_netlists,$(1),$(2))) $$(@D)/
	env VIEWS=$$(@D) FIGURES=$$@.part CORNER=$(2) LEVEL=$(1) SDC=constraints/$(1)_func.sdc LIB_DIR=$(LIB_DIR) \
	  CLOCK_SLEWS=$(call clock_slews,$(1),$(2)) \
	  FLOW_HOME=$(FLOW_HOME) /usr/bin/time -v -o $(VIEWS_OUT)/logs/$(1)/flat_$(2).time \
	  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_flat.tcl \
	  > $(VIEWS_OUT)/logs/$(1)/flat_$(2).log 2>&1 || { tail -20 $(VIEWS_OUT)/logs/$(1)/flat_$(2).log; exit 1; }
	grep -q "^figures written" $(VIEWS_OUT)/logs/$(1)/flat_$(2).log
	mv $$@.part $$@

$(VIEWS_OUT)/logs/$(1)/lib_$(2).sig: scripts/views_from_flat.py scripts/views_compare.py \
	$(call model_lib,$(1),$(2)) $(call flat_dir,$(1))/flat_$(2).txt
$(VIEWS_OUT)/$(1)/$(1)_$(2).lib $(VIEWS_OUT)/$(1)/$(1)_$(2)_early.lib &: $(VIEWS_OUT)/logs/$(1)/lib_$(2).sig
	python3 scripts/views_from_flat.py $(call model_lib,$(1),$(2)) $(call flat_dir,$(1))/flat_$(2).txt \
	  $(VIEWS_OUT)/$(1)/$(1)_$(2).lib $(VIEWS_OUT)/$(1)/$(1)_$(2)_early.lib --library $(1)_$(2) \
	  | tee $(VIEWS_OUT)/logs/$(1)/lib_$(2).log
endef

define level_sdc
$(VIEWS_OUT)/logs/$(1)/sdc_$(2).sig: flow/open.tcl flow/rvt.tcl flow/views.tcl flow/settings_$(1).tcl constraints/$(1)_$(2).sdc \
	$(VIEWS_FROM)/$(1)/final.odb $(VIEWS_OUT)/$(1)/$(1)_ss.spef $(VIEWS_OUT)/$(1)/$(1)_ff.spef \
	$(call kit_libs,ss) $(call kit_libs,ff) $(SRAM_LIB) $(call tile_lib,$(1),ss) $(call tile_lib,$(1),ff)
$(VIEWS_OUT)/$(1)/$(1)_$(2).sdc: $(VIEWS_OUT)/logs/$(1)/sdc_$(2).sig
	$$(call views_openroad,$(1),sdc,ss ff,constraints/$(1)_$(2).sdc,sdc_$(2),MODE=$(2))
endef

$(foreach level,sae_tile sae,$(eval $(call final_outputs,$(level))))
$(foreach level,sae_tile sae,$(eval $(call level_views,$(level))))

# Every view must exist and look like its format
.PHONY: views
views: $(VIEW_FILES)
	@status=0; \
	for file in $(VIEW_FILES); do \
	  name=$$(basename $$file); level=$$(basename $$(dirname $$file)); \
	  case $$name in \
	    *.gds) pattern='' ;; \
	    *.lef) pattern="^MACRO $$level\$$" ;; \
	    *_pg.v) pattern='VDD' ;; \
	    *.v) pattern="^module $$level" ;; \
	    *.lib) pattern="^library ($${name%.lib})" ;; \
	    *.spef) pattern='^\*SPEF' ;; \
	    *.sdc) pattern='^create_clock' ;; \
	  esac; \
	  if [ ! -s $$file ]; then echo "VIEWS: $$file is missing or empty"; status=1; \
	  elif [ -n "$$pattern" ] && ! grep -q -m1 -- "$$pattern" $$file; then \
	    echo "VIEWS: $$file has no line matching '$$pattern'"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "VIEWS FAIL: remove the files above to build them again"; exit 1; fi; \
	echo "VIEWS PASS: $(words $(VIEW_FILES)) files in $(VIEWS_OUT)"
