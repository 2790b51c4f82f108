# Project checks that the sign-off command does not cover

SHELL := /bin/bash
CHECKS := build/checks
CHECKS_FLOW ?= build/flow
CHECKS_THREADS := 2
CHECKS_OPENROAD := openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit

# Newest checkpoint of a level, by flow stage
latest_db = $(firstword $(foreach stage,final route cts place pdn floorplan,$(wildcard $(CHECKS_FLOW)/$(1)/$(stage).odb)))

.PHONY: checks checks-negative \
	check-xsim check-xsim-negative \
	check-gating check-gating-negative \
	check-scanshift check-scanshift-negative \
	check-floorplan-figures check-floorplan-figures-negative \
	check-clock check-clock-negative \
	check-power check-power-negative

checks: check-xsim check-gating check-scanshift check-floorplan-figures check-clock check-power check-timing check-views
checks-negative: check-xsim-negative check-gating-negative check-scanshift-negative \
	check-floorplan-figures-negative check-clock-negative check-power-negative check-timing-negative \
	check-views-negative

# Four-state reset check
check-xsim:
	scripts/xsim.sh $(CHECKS)/xsim

check-xsim-negative:
	scripts/xsim_negative.sh

# Gated flops and SLVT share
check-gating:
	@mkdir -p $(CHECKS)
	set -o pipefail; TILE_DB=$(call latest_db,sae_tile) TOP_DB=$(call latest_db,sae) \
	  $(CHECKS_OPENROAD) scripts/gating.tcl 2>&1 | tee $(CHECKS)/gating.log

check-gating-negative:
	@mkdir -p $(CHECKS)/gating_negative
	IN_DB=$(call latest_db,sae_tile) OUT_DB=$(CHECKS)/gating_negative/sae_tile.odb \
	  $(CHECKS_OPENROAD) scripts/gating_negative.tcl > $(CHECKS)/gating_negative/bypass.log 2>&1
	TILE_DB=$(CHECKS)/gating_negative/sae_tile.odb TOP_DB=$(call latest_db,sae) \
	  $(CHECKS_OPENROAD) scripts/gating.tcl > $(CHECKS)/gating_negative/gating.log 2>&1 || true
	grep -E "^(gated|GATING)" $(CHECKS)/gating_negative/gating.log
	grep -qx "GATING FAIL" $(CHECKS)/gating_negative/gating.log
	@echo "GATING NEGATIVE PASS: a tile without clock gates was refused"

# Scan shift through every chain, tile first because the top's chains run through it
check-scanshift:
	@rm -rf $(CHECKS)/scanshift
	status=0; \
	scripts/scanshift.sh sae_tile "$(call latest_db,sae_tile)" $(CHECKS)/scanshift/sae_tile || status=1; \
	scripts/scanshift.sh sae "$(call latest_db,sae)" $(CHECKS)/scanshift/sae \
	  $(CHECKS)/scanshift/sae_tile/sae_tile_chains.txt || status=1; \
	exit $$status

check-scanshift-negative:
	@rm -rf $(CHECKS)/scanshift_negative
	@mkdir -p $(CHECKS)/scanshift_negative
	IN_DB=$(call latest_db,sae_tile) OUT_DB=$(CHECKS)/scanshift_negative/sae_tile.odb \
	  $(CHECKS_OPENROAD) scripts/scanshift_negative.tcl > $(CHECKS)/scanshift_negative/tie.log 2>&1
	! scripts/scanshift.sh sae_tile $(CHECKS)/scanshift_negative/sae_tile.odb $(CHECKS)/scanshift_negative/sae_tile
	grep -Eq "[1-9][0-9]* wrong" $(CHECKS)/scanshift_negative/sae_tile/shift.log
	@echo "SCAN NEGATIVE PASS: a flop with its scan enable tied low broke the shift"

# Utilization and channels at the floorplan
check-floorplan-figures:
	@mkdir -p $(CHECKS)
	set -o pipefail; TILE_DB=$(CHECKS_FLOW)/sae_tile/floorplan.odb TOP_DB=$(CHECKS_FLOW)/sae/floorplan.odb \
	  $(CHECKS_OPENROAD) scripts/floorplan_figures.tcl 2>&1 | tee $(CHECKS)/floorplan_figures.log

check-floorplan-figures-negative:
	@mkdir -p $(CHECKS)/floorplan_negative
	IN_DB=$(CHECKS_FLOW)/sae/floorplan.odb OUT_DB=$(CHECKS)/floorplan_negative/sae.odb \
	  $(CHECKS_OPENROAD) scripts/floorplan_negative.tcl > $(CHECKS)/floorplan_negative/move.log 2>&1
	TILE_DB=$(CHECKS_FLOW)/sae_tile/floorplan.odb TOP_DB=$(CHECKS)/floorplan_negative/sae.odb \
	  $(CHECKS_OPENROAD) scripts/floorplan_figures.tcl > $(CHECKS)/floorplan_negative/figures.log 2>&1 || true
	grep -E "^(widest|FLOORPLAN)" $(CHECKS)/floorplan_negative/figures.log
	awk '$$1 == "channel" && $$2 ~ /g_sub.\[0/ && $$3 ~ /g_sub.\[2/ && $$4 + 0 > 13 {moved = 1} END {exit !moved}' \
	  $(CHECKS)/floorplan_negative/figures.log
	grep -qx "FLOORPLAN FAIL" $(CHECKS)/floorplan_negative/figures.log
	@echo "FLOORPLAN NEGATIVE PASS: the widened channel was refused"

# Flat clock insertion delay and skew, from the clock-tree stage on
latest_cts_db = $(firstword $(foreach stage,final route cts,$(wildcard $(CHECKS_FLOW)/$(1)/$(stage).odb)))

check-clock:
	@rm -rf $(CHECKS)/clock
	CHECKS_FLOW=$(CHECKS_FLOW) scripts/clock.sh "$(call latest_cts_db,sae_tile)" "$(call latest_cts_db,sae)" $(CHECKS)/clock

check-clock-negative:
	@rm -rf $(CHECKS)/clock_negative
	@mkdir -p $(CHECKS)/clock_negative
	test -n "$(call latest_cts_db,sae_tile)" || { echo "CLOCK NEGATIVE FAIL: no clock-tree database of the tile"; exit 1; }
	IN_DB=$(call latest_cts_db,sae_tile) OUT_DB=$(CHECKS)/clock_negative/cts.odb \
	  $(CHECKS_OPENROAD) scripts/clock_negative.tcl > $(CHECKS)/clock_negative/buffers.log 2>&1
	! CHECKS_FLOW=$(CHECKS_FLOW) scripts/clock.sh $(CHECKS)/clock_negative/cts.odb "$(call latest_cts_db,sae)" $(CHECKS)/clock_negative
	grep -q "^skew" $(CHECKS)/clock_negative/clock.log
	@echo "CLOCK NEGATIVE PASS: the delayed flop was refused"

# Standard-cell power at full, quarter and idle load
check-power:
	@rm -rf $(CHECKS)/power
	CHECKS_FLOW=$(CHECKS_FLOW) scripts/power.sh "$(call latest_db,sae_tile)" "$(call latest_db,sae)" $(CHECKS)/power

# With its clock gates bypassed the tile clocks every flop at idle, which the idle limit must catch
check-power-negative:
	@rm -rf $(CHECKS)/power_negative
	@mkdir -p $(CHECKS)/power_negative
	IN_DB=$(call latest_db,sae_tile) OUT_DB=$(CHECKS)/power_negative/sae_tile.odb \
	  $(CHECKS_OPENROAD) scripts/gating_negative.tcl > $(CHECKS)/power_negative/bypass.log 2>&1
	! CHECKS_FLOW=$(CHECKS_FLOW) scripts/power.sh $(CHECKS)/power_negative/sae_tile.odb "$(call latest_db,sae)" \
	  $(CHECKS)/power_negative/run
	awk '$$1 == "idle" && $$3 == "mW" && $$4 + 0 > 15 {found = 1} END {exit !found}' $(CHECKS)/power_negative/run/summary.txt
	@echo "POWER NEGATIVE PASS: the idle share of the ungated tile was over its limit"

# Flat setup and hold of the top and its eight tiles, final databases and extracted SPEF only
.PHONY: check-timing check-timing-negative
TIMING_TILE_DB ?= $(CHECKS_FLOW)/sae_tile/final.odb
TIMING_TOP_DB ?= $(CHECKS_FLOW)/sae/final.odb

check-timing:
	@rm -rf $(CHECKS)/timing
	scripts/timing.sh $(TIMING_TILE_DB) $(TIMING_TOP_DB) $(CHECKS)/timing

# Forty buffers inside a tile, on a path between two of its flops, which no view of the tile shows.
# The changed tile has no extraction, so its wires are estimated. Every copy must miss setup.
# At the top, the buffer ahead of a reset synchronizer's first stage becomes an inverter (same
# nets, so the top keeps its extraction): that D must be listed as unconstrained, not counted
# as a first stage that a reset port reaches through buffers alone.
check-timing-negative:
	@rm -rf $(CHECKS)/timing_negative
	@mkdir -p $(CHECKS)/timing_negative
	test -f $(TIMING_TILE_DB) || { echo "TIMING NEGATIVE FAIL: no tile database $(TIMING_TILE_DB)"; exit 1; }
	test -f $(TIMING_TOP_DB) || { echo "TIMING NEGATIVE FAIL: no top database $(TIMING_TOP_DB)"; exit 1; }
	IN_DB=$(TIMING_TILE_DB) OUT_DB=$(CHECKS)/timing_negative/sae_tile.odb \
	  $(CHECKS_OPENROAD) scripts/timing_negative.tcl > $(CHECKS)/timing_negative/buffers.log 2>&1
	mkdir -p $(CHECKS)/timing_negative/top
	for corner in ss ff; do ln -sf $(abspath $(dir $(TIMING_TOP_DB)))/final_$$corner.spef $(CHECKS)/timing_negative/top/; done
	IN_DB=$(TIMING_TOP_DB) OUT_DB=$(CHECKS)/timing_negative/top/final.odb \
	  $(CHECKS_OPENROAD) scripts/timing_negative_reset.tcl > $(CHECKS)/timing_negative/reset.log 2>&1
	! TIMING_ALLOW_ESTIMATE=1 TIMING_SESSIONS=ss:func scripts/timing.sh $(CHECKS)/timing_negative/sae_tile.odb \
	  $(CHECKS)/timing_negative/top/final.odb $(CHECKS)/timing_negative/run
	grep -x "TIMING FAIL: negative slack" $(CHECKS)/timing_negative/run/ss_func.log
	grep -x 'u_core_reset_sync.first_stage$$_DFF_P_/D' $(CHECKS)/timing_negative/run/reports/ss_func_unconstrained.list
	victim=$$(sed -n 's/^victim \([^ ]*\), .*/\1/p' $(CHECKS)/timing_negative/buffers.log | tr -d '\\'); \
	tr -d '\\' < $(CHECKS)/timing_negative/run/reports/ss_func_setup_violators.txt | \
	  awk -v victim="u_tile/$$victim" 'index($$1, victim) && $$5 + 0 < -500 && !seen[$$1]++ {print; n++} \
	    END {print n + 0 " of 8 copies of " victim " miss setup by more than 500 ps"; exit n != 8}'
	@echo "TIMING NEGATIVE PASS: a slow path inside the tile failed in every copy, and a reset first stage behind an inverter was listed as unconstrained"

# Port arcs of both levels' Liberty views, late and early, at SS and FF against their flat timing.
# VIEWS names the tile's views for the flow, so the hand-off views come in as HANDOFF_VIEWS.
.PHONY: check-views check-views-negative
HANDOFF_VIEWS ?= $(CHECKS_FLOW)/views

check-views:
	@rm -rf $(CHECKS)/views
	scripts/views_flat.sh $(HANDOFF_VIEWS) $(TIMING_TILE_DB) $(TIMING_TOP_DB) $(CHECKS)/views

# Three copies of a fast view against the flat figures of check-views: the late view with the
# hold of host_valid 50 ps lower, the late view with the clock to output of req0_valid 50 ps
# earlier, and the early view with that clock to output 50 ps later. Each must fail, with its
# arc 50 ps kinder than as built.
check-views-negative:
	@rm -rf $(CHECKS)/views_negative
	@mkdir -p $(CHECKS)/views_negative
	test -s $(CHECKS)/views/flat_ff.txt -a -s $(CHECKS)/views/arcs_ff.txt || \
	  { echo "VIEWS NEGATIVE FAIL: no flat figures in $(CHECKS)/views, run check-views first"; exit 1; }
	set -e; cd $(CHECKS)/views_negative; views=$(abspath $(HANDOFF_VIEWS))/sae; \
	for case in "late host_valid hold_rising hold_rise_from_clk -50" \
	  "late req0_valid rising_edge clock_to_output_max_rise_from_clk -50" \
	  "early req0_valid rising_edge early_clock_to_output_min_rise_from_clk 50"; do \
	  set -- $$case; late=$$views/sae_ff.lib; early=$$views/sae_ff_early.lib; \
	  if [ $$1 = late ]; then late=$$1_$$2.lib; source=$$views/sae_ff.lib; else early=$$1_$$2.lib; source=$$views/sae_ff_early.lib; fi; \
	  python3 $(CURDIR)/scripts/views_compare.py shift $$source $$1_$$2.lib $$2 $$3 clk $$5; \
	  ! python3 $(CURDIR)/scripts/views_compare.py compare --corner ff $$late ../views/flat_ff.txt $$1_$$2_arcs.txt \
	    --early ff $$early > $$1_$$2.log; \
	  grep -x "VIEWS TIMING FAIL" $$1_$$2.log; \
	  before=$$(awk -v port=$$2 -v arc=$$4 '$$2 == port && $$3 == arc {print $$1}' ../views/arcs_ff.txt); \
	  after=$$(awk -v port=$$2 -v arc=$$4 '$$2 == port && $$3 == arc && $$7 == "kinder" {print $$1}' $$1_$$2_arcs.txt); \
	  echo "$$1 $$2 $$4: kinder by $${before:-none} ps as built, $${after:-not listed} ps with the change"; \
	  awk -v before="$$before" -v after="$$after" 'BEGIN {exit !(before != "" && after != "" && \
	    after - before > 49.99 && after - before < 50.01)}'; \
	done
	@echo "VIEWS NEGATIVE PASS: a lower hold, an earlier late clock to output and a later early one were all refused"
