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
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/sae/sae_$(corner)_early.lib)

# $(1) level, $(2) view, $(3) corners, $(4) SDC, $(5) log name, $(6) more settings
define views_openroad
	env VIEW=$(2) LEVEL=$(1) IN=$(VIEWS_FROM)/$(1)/final.odb VIEWS_DIR=$(VIEWS_OUT)/$(1) OUT=$(VIEWS_OUT)/$(1) \
	  SPEF=$(VIEWS_OUT)/$(1)/$(1)_%c.spef SDC=$(4) CORNERS="$(3)" SETTINGS=flow/settings_$(1).tcl FLOW_DIR=flow \
	  BUILD=$(BUILD) TILE_VIEWS_DIR=$(VIEWS_OUT)/sae_tile LIB_DIR=$(LIB_DIR) THREADS=$(VIEWS_THREADS) \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$USER $(6) \
	  /usr/bin/time -v -o $(VIEWS_OUT)/logs/$(1)/$(5).time openroad -no_init -exit flow/views.tcl \
	  > $(VIEWS_OUT)/logs/$(1)/$(5).log 2>&1 || { tail -20 $(VIEWS_OUT)/logs/$(1)/$(5).log; exit 1; }
endef

# The final stage writes these beside its database
define final_outputs
$(VIEWS_FROM)/$(1)/final.gds $(VIEWS_FROM)/$(1)/final_ss.spef $(VIEWS_FROM)/$(1)/final_ff.spef: $(VIEWS_FROM)/$(1)/final.odb
endef

# Tile views of one corner, which the top's views of that corner read
tile_lib = $(if $(filter sae,$(1)),$(VIEWS_OUT)/sae_tile/sae_tile_$(2).lib)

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

$(foreach corner,$(VIEW_CORNERS),$(eval $(call level_lib,$(1),$(corner))))
$(foreach mode,$(VIEW_MODES),$(eval $(call level_sdc,$(1),$(mode))))
endef

# Liberty of one corner, from the functional SDC with every mode's paths free. The top's
# model goes to logs/sae/model first (see top_lib).
model_lib = $(if $(filter sae,$(1)),$(VIEWS_OUT)/logs/sae/model/sae_$(2).lib,$(VIEWS_OUT)/$(1)/$(1)_$(2).lib)

define level_lib
$(VIEWS_OUT)/logs/$(1)/model_$(2).sig: flow/open.tcl flow/rvt.tcl flow/views.tcl flow/settings_$(1).tcl constraints/$(1)_func.sdc \
	$(VIEWS_FROM)/$(1)/final.odb $(VIEWS_OUT)/$(1)/$(1)_$(2).spef $(call kit_libs,$(2)) $(SRAM_LIB) $(call tile_lib,$(1),$(2))
$(call model_lib,$(1),$(2)): $(VIEWS_OUT)/logs/$(1)/model_$(2).sig
	@mkdir -p $$(@D)
	$$(call views_openroad,$(1),lib,$(2),constraints/$(1)_func.sdc,lib_$(2),VIEWS=1 VIEWS_DIR=$$(@D))
endef

# The top's views are its model with every port arc moved to flat timing of the delivered
# netlists and SPEF, OCV derates and clock driver included, because write_timing_model leaves
# both out and gives one clock to output table for early and late. The early file carries
# the earliest clock to output for hold analysis. A flat session takes about 9 GB.
FLAT_DIR := $(VIEWS_OUT)/logs/sae/flat

define top_lib
$(VIEWS_OUT)/logs/sae/flat_$(1).sig: scripts/views_flat.tcl scripts/timing_flat.tcl constraints/sae_func.sdc \
	$(VIEWS_OUT)/sae/sae.v $(VIEWS_OUT)/sae_tile/sae_tile.v $(VIEWS_OUT)/sae/sae_$(1).spef \
	$(VIEWS_OUT)/sae_tile/sae_tile_$(1).spef $(call kit_libs,$(1)) $(SRAM_LIB)
$(FLAT_DIR)/flat_$(1).txt: $(VIEWS_OUT)/logs/sae/flat_$(1).sig
	@mkdir -p $(FLAT_DIR)
	ln -sf $(abspath $(VIEWS_OUT))/sae/sae.v $(abspath $(VIEWS_OUT))/sae_tile/sae_tile.v \
	  $(abspath $(VIEWS_OUT))/sae/sae_$(1).spef $(abspath $(VIEWS_OUT))/sae_tile/sae_tile_$(1).spef $(FLAT_DIR)/
	env VIEWS=$(FLAT_DIR) FIGURES=$$@.part CORNER=$(1) LEVEL=sae SDC=constraints/sae_func.sdc LIB_DIR=$(LIB_DIR) \
	  FLOW_HOME=$(FLOW_HOME) /usr/bin/time -v -o $(VIEWS_OUT)/logs/sae/flat_$(1).time \
	  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_flat.tcl \
	  > $(VIEWS_OUT)/logs/sae/flat_$(1).log 2>&1 || { tail -20 $(VIEWS_OUT)/logs/sae/flat_$(1).log; exit 1; }
	grep -q "^figures written" $(VIEWS_OUT)/logs/sae/flat_$(1).log
	mv $$@.part $$@

$(VIEWS_OUT)/logs/sae/lib_$(1).sig: scripts/views_from_flat.py scripts/views_compare.py \
	$(VIEWS_OUT)/logs/sae/model/sae_$(1).lib $(FLAT_DIR)/flat_$(1).txt
$(VIEWS_OUT)/sae/sae_$(1).lib $(VIEWS_OUT)/sae/sae_$(1)_early.lib &: $(VIEWS_OUT)/logs/sae/lib_$(1).sig
	python3 scripts/views_from_flat.py $(VIEWS_OUT)/logs/sae/model/sae_$(1).lib $(FLAT_DIR)/flat_$(1).txt \
	  $(VIEWS_OUT)/sae/sae_$(1).lib $(VIEWS_OUT)/sae/sae_$(1)_early.lib --library sae_$(1) \
	  | tee $(VIEWS_OUT)/logs/sae/lib_$(1).log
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
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_lib,$(corner))))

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
