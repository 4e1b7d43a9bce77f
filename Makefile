SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := final

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES    ?= 4
FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
export TMPDIR := /tmp

WORK_HOME := $(abspath $(FLOW_WORK))
RESULTS   := $(WORK_HOME)/results/asap7/barometer_uge/$(FLOW_VARIANT)
LOGS      := $(WORK_HOME)/logs/asap7/barometer_uge/$(FLOW_VARIANT)
CHECKS    := $(WORK_HOME)/checks/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS after the design's files are read, so the
# scan-aware list from timing.mk is given on the flow's command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$$(SCAN_DONT_USE_CELLS)'

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, never on dates alone:
# the build folder outlives the checkout, which is laid anew each time. Each
# stage's hash covers the previous stage's hash, its own input files, the tool
# versions and any variable given on the command line except NUM_CORES,
# FLOW_WORK, SIGNOFF_ARGS and CHECK_CORES. It is kept beside the
# stage's result as STAGE.sha256.
SYNTH_INPUTS ?= rtl flow/constraints flow/config.mk flow/timing.mk $(wildcard flow/scripts/synth*)
# The timing ECO's script and the final report's hook are read by the last
# stages alone, so the stages before them leave them out of their hashes.
LAYOUT_INPUTS ?= $(filter-out flow/scripts/eco_% flow/scripts/final_%,$(shell find flow -type f -not -name '*~'))
ECO_INPUTS ?= flow
TOOLS := $(shell $(OPENROAD) -version 2>/dev/null | tail -1) $(shell yosys -V 2>/dev/null) $(FLOW_HOME)
# SIGNOFF_ARGS with a space reaches MAKEOVERRIDES as several words, and the words after
# the first start with --.
OVERRIDES := $(sort $(filter-out NUM_CORES=% FLOW_WORK=% SIGNOFF_ARGS=% CHECK_CORES=% --%,$(MAKEOVERRIDES)))

content = find $(1) -type f -not -name '*~' | LC_ALL=C sort | xargs -r sha256sum

# $(1) stage, $(2) previous stage, $(3) inputs, $(4) ORFS steps, $(5) result,
# $(6) optional shell commands after the steps, each ending in ';'
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(RESULTS)
	@hash=$$$$( { cat $(RESULTS)/$(2).sha256 2>/dev/null || true; \
	  $(call content,$(3)); echo '$(TOOLS) $(OVERRIDES)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(RESULTS)/$(5) ] && [ "$$$$(cat $(RESULTS)/$(1).sha256 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(RESULTS)/$(1).sha256; \
	  $$(ORFS) $(4); \
	  $(6) \
	  test -f $(RESULTS)/$(5); \
	  echo $$$$hash > $(RESULTS)/$(1).sha256; \
	fi
endef

# FLOW STAGES
.PHONY: synth-clean-period
synth-clean-period:
	@rm -f $(RESULTS)/clock_period.txt

$(eval $(call stage,synth,synth-clean-period,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb))
$(eval $(call stage,floorplan,synth,$(LAYOUT_INPUTS),do-floorplan,2_floorplan.odb))
$(eval $(call stage,global-place,floorplan,$(LAYOUT_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb))
# Setup repair after placement: the clock tree step reads 3_place.odb, so the
# repaired database takes its name.
$(eval $(call stage,place,global-place,$(LAYOUT_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing,3_place.odb,cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb;))
$(eval $(call stage,cts,place,$(LAYOUT_INPUTS),do-cts,4_cts.odb))
$(eval $(call stage,global-route,cts,$(LAYOUT_INPUTS),do-5_1_grt,5_1_grt.odb))
$(eval $(call stage,route,global-route,$(LAYOUT_INPUTS),do-5_2_route do-5_3_fillcell,5_3_fillcell.odb))
# Timing ECO on the routed database by Vt swap alone, which keeps every wire:
# late clock leaves first, at the slow corner only, then the data cells of
# failing setup paths. The final steps take its database as 5_route.odb.
ECO_VT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco;
ECO_ROUTE_DB = cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb;
$(eval $(call stage,eco,route,$(ECO_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock CORNERS=slow do-5_route.sdc,5_route.odb,$$(ECO_VT) $$(ECO_ROUTE_DB)))
# The final report's hook is given here rather than in config.mk, so that it
# stays out of the hashes of the earlier stages.
$(eval $(call stage,final,eco,$(ECO_INPUTS),PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/final_report_pre.tcl do-finish do-gds,6_final.gds))

# Timing ECO with new cells, off the path to final: it repairs setup and hold
# with extracted parasitics, clears the guides of every net that keeps its
# wires and routes the changed nets again, into 5_5_eco_route.odb. It fails
# rather than write the database when the router's violations rise or a
# corner's slack worsens. Its one full test on R07's routed database was
# stopped in the third pass of the detailed route (184 violations at 90%, after
# DRT-1231 on an untouched net).
$(eval $(call stage,eco-route,route,$(ECO_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_route,5_5_eco_route.odb))

# RELEASE
# The hand-off, the checks and make signoff take the layout of the stages above.
FINAL_STAGE    := final
FINAL_RESULTS   = $(RESULTS)
FINAL_REPORTS   = $(REPORTS)
FINAL_ORFS      = $(ORFS)
SYNTH_STAGE    := synth
SYNTH_RESULTS   = $(RESULTS)
SIGNOFF_CONFIG := signoff/barometer_uge.toml

# Single mutants of the ERROR logic against the bench (about 9 minutes on four
# jobs; not in CI).
.PHONY: error-mutants
error-mutants:
	tests/run_error_mutants.sh -j 4

# HAND-OFF VIEWS
# The LEF is the flow's abstract with its obstructions cut to the L. Its step also
# writes a Liberty view, which is not handed off. Each mode's SDC is written
# resolved at each corner and read back against the project SDC as it is written.
# The timing views are written from the resolved functional SDC, one corner a
# session, since with both corners loaded the fast view takes the slow
# clock-to-output.
HANDOFF := $(abspath build/handoff)
HANDOFF_WORK = $(CHECKS)/handoff
STA_RUN = sta -no_init -no_splash -exit
# Liberty files of a corner (slow or fast), as the flow reads them
corner_libs = $$($(ORFS) print-$${corner^^}_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')

.PHONY: handoff
handoff: $(FINAL_STAGE)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(FINAL_ORFS) do-generate_abstract CORNERS=slow
	python3 scripts/handoff_lef.py $(FINAL_RESULTS)/barometer_uge.lef $(FINAL_RESULTS)/6_final.def $(HANDOFF)/barometer_uge.lef
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/barometer_uge.gds
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF)/barometer_uge.v
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/barometer_uge.spef
	cp flow/constraints/barometer_uge.sdc $(HANDOFF)/barometer_uge.sdc
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory handoff-views
	@ls -l $(HANDOFF)

.PHONY: handoff-views
handoff-views:
	@mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  $(FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_timing_views.tcl \
	    RUN_LOG_NAME_STEM=write_timing_views_$$corner CORNERS=$$corner \
	    VIEW_SDC=$(HANDOFF)/barometer_uge_func_$$corner.sdc VIEW_DIR=$(HANDOFF); \
	done

.PHONY: handoff-sdc
handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; for corner in slow fast; do libs="$(corner_libs)"; for mode in func shift; do \
	  NETLIST=$(HANDOFF)/barometer_uge.v SPEF=$(HANDOFF)/barometer_uge.spef LIBERTY="$$libs" \
	  MODE=$$mode CORNER=$$corner OUT=$(HANDOFF)/barometer_uge_$${mode}_$$corner.sdc \
	  WORK=$(HANDOFF_WORK) THREADS=$(NUM_CORES) $(STA_RUN) scripts/write_mode_sdc.tcl \
	    >$(HANDOFF_WORK)/sdc_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|^write_mode_sdc:" $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# HAND-OFF CHECKS
# The LEF must leave the notch free with every pin on the edge of its group, and
# the late and early timing views of each corner must give the netlist's port
# times under the resolved functional SDC, within 5 ps.
.PHONY: check-handoff
check-handoff: check-handoff-bad
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	python3 scripts/check_lef_notch.py $(HANDOFF)/barometer_uge.lef $(FINAL_RESULTS)/6_final.def \
	  | tee $(HANDOFF_WORK)/lef_notch.log || status=1; \
	for corner in slow fast; do libs="$(corner_libs)"; \
	  NETLIST=$(HANDOFF)/barometer_uge.v SPEF=$(HANDOFF)/barometer_uge.spef LIBERTY="$$libs" \
	  MODEL=$(HANDOFF)/barometer_uge_$$corner.lib MODEL_EARLY=$(HANDOFF)/barometer_uge_$${corner}_early.lib \
	  SDC=$(HANDOFF)/barometer_uge_func_$$corner.sdc CORNER=$$corner \
	  OUT=$(HANDOFF_WORK)/liberty_readback_$$corner.txt WORK=$(HANDOFF_WORK) \
	  THREADS=$(NUM_CORES) $(STA_RUN) scripts/check_liberty_readback.tcl \
	    >$(HANDOFF_WORK)/liberty_readback_$$corner.log 2>&1 || status=1; \
	  cat $(HANDOFF_WORK)/liberty_readback_$$corner.txt || status=1; \
	done; exit $$status

# Each hand-off check must fail on a bad input: the flow's own abstract, the LEF
# with a mask pin pushed into the notch or hsel moved to the west edge, the
# write_sdc output with its reference pins dropped, the resolved SDC without the
# mask outputs' delays, and the slow views without the arcs of fb_tvalid.
.PHONY: check-handoff-bad
check-handoff-bad: handoff
	@mkdir -p $(BAD)
	@status=0; python3 scripts/check_lef_notch.py $(FINAL_RESULTS)/barometer_uge.lef $(FINAL_RESULTS)/6_final.def \
	  >$(BAD)/lef_abstract.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL  notch stand-in" $(BAD)/lef_abstract.log; then \
	  cat $(BAD)/lef_abstract.log; echo "check_lef_notch.py exited $$status on the flow's abstract"; exit 1; \
	fi; \
	grep "^FAIL" $(BAD)/lef_abstract.log
	@for case in notch side; do \
	  python3 tests/cases/lef_notch_bad.py $(HANDOFF)/barometer_uge.lef $(BAD)/lef_$$case.lef $$case; \
	  status=0; python3 scripts/check_lef_notch.py $(BAD)/lef_$$case.lef $(FINAL_RESULTS)/6_final.def \
	    >$(BAD)/lef_$$case.log || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  pin sides" $(BAD)/lef_$$case.log; then \
	    cat $(BAD)/lef_$$case.log; echo "check_lef_notch.py exited $$status on lef_$$case.lef"; exit 1; \
	  fi; \
	  grep "^FAIL" $(BAD)/lef_$$case.log; \
	done
	@corner=slow; libs="$(corner_libs)"; \
	for case in no_reference no_mask_outputs; do \
	  source=$(HANDOFF)/barometer_uge_func_slow.sdc; \
	  if [ $$case = no_reference ]; then source=$(HANDOFF_WORK)/write_sdc_func_slow.sdc; fi; \
	  tclsh tests/cases/handoff_sdc_bad.tcl $$source $(BAD)/sdc_$$case.sdc $$case; \
	  status=0; NETLIST=$(HANDOFF)/barometer_uge.v SPEF=$(HANDOFF)/barometer_uge.spef LIBERTY="$$libs" \
	  MODE=func CORNER=slow OUT=$(BAD)/sdc_$$case/barometer_uge_func_slow.sdc WORK=$(BAD)/sdc_$$case \
	  COMPARE_SDC=$(BAD)/sdc_$$case.sdc THREADS=$(NUM_CORES) $(STA_RUN) scripts/write_mode_sdc.tcl \
	    >$(BAD)/sdc_$$case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  endpoint slacks" $(BAD)/sdc_$$case.log; then \
	    grep -v "^Warning" $(BAD)/sdc_$$case.log; echo "write_mode_sdc.tcl exited $$status on sdc_$$case.sdc"; exit 1; \
	  fi; \
	  grep "^FAIL" $(BAD)/sdc_$$case.log; \
	done
	@corner=slow; libs="$(corner_libs)"; \
	for view in slow slow_early; do \
	  python3 tests/cases/handoff_liberty_bad.py $(HANDOFF)/barometer_uge_$$view.lib $(BAD)/liberty_no_fb_tvalid_$$view.lib; \
	done; \
	status=0; NETLIST=$(HANDOFF)/barometer_uge.v SPEF=$(HANDOFF)/barometer_uge.spef LIBERTY="$$libs" \
	MODEL=$(BAD)/liberty_no_fb_tvalid_slow.lib MODEL_EARLY=$(BAD)/liberty_no_fb_tvalid_slow_early.lib \
	SDC=$(HANDOFF)/barometer_uge_func_slow.sdc CORNER=slow \
	OUT=$(BAD)/liberty_no_fb_tvalid.txt WORK=$(BAD)/liberty THREADS=$(NUM_CORES) \
	$(STA_RUN) scripts/check_liberty_readback.tcl >$(BAD)/liberty_no_fb_tvalid.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^fb_ in .*times in one view only" $(BAD)/liberty_no_fb_tvalid.txt; then \
	  grep -v "^Warning" $(BAD)/liberty_no_fb_tvalid.log; echo "check_liberty_readback.tcl exited $$status"; exit 1; \
	fi; \
	grep "^In one view only" $(BAD)/liberty_no_fb_tvalid.txt

.PHONY: elapsed
elapsed:
	@$(ORFS) elapsed

# PROJECT CHECKS
# Each reads a flow database in a fresh OpenROAD session and exits non-zero on
# a failure or when it cannot read its input.
CHECK_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: check-floorplan
check-floorplan: global-place
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: *//p') \
	FLOW_DIR=$(CURDIR)/flow \
	$(CHECK_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/check_floorplan.log
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb FLOW_DIR=$(CURDIR)/flow PORT_STAGE=placed \
	$(CHECK_RUN) scripts/check_port_cells.tcl 2>&1 | tee $(CHECKS)/check_port_cells_gp.log

# Port cells after placement repair and on the final database; the clock ports
# are measured on the final database only, after their trees exist.
.PHONY: check-ports
check-ports: $(FINAL_STAGE)
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(RESULTS)/3_place.odb FLOW_DIR=$(CURDIR)/flow PORT_STAGE=placed \
	$(CHECK_RUN) scripts/check_port_cells.tcl 2>&1 | tee $(CHECKS)/check_port_cells_place.log
	CHECK_ODB=$(FINAL_RESULTS)/6_final.odb FLOW_DIR=$(CURDIR)/flow PORT_STAGE=final \
	$(CHECK_RUN) scripts/check_port_cells.tcl 2>&1 | tee $(CHECKS)/check_port_cells_final.log

.PHONY: check-xbar
check-xbar: global-route
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(RESULTS)/5_1_grt.odb FLOW_DIR=$(CURDIR)/flow \
	$(CHECK_RUN) scripts/check_xbar_usage.tcl 2>&1 | tee $(CHECKS)/check_xbar_usage.log

.PHONY: check-depth
check-depth: $(SYNTH_STAGE)
	@mkdir -p $(CHECKS)
	NETLIST=$(SYNTH_RESULTS)/1_2_yosys.v $(CHECK_RUN) scripts/check_depth.tcl 2>&1 | tee $(CHECKS)/check_depth.log
	@status=0; NETLIST=tests/cases/depth_bad.v $(CHECK_RUN) scripts/check_depth.tcl >$(CHECKS)/bad_depth.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(CHECKS)/bad_depth.log; echo "check_depth.tcl exited $$status on tests/cases/depth_bad.v, not 1"; exit 1; fi; \
	echo "check_depth.tcl fails on tests/cases/depth_bad.v"

# Vt swaps in the later repairs and the ECO move the share, so it is read on the
# final database.
.PHONY: check-vt-share
check-vt-share: $(FINAL_STAGE)
	@mkdir -p $(CHECKS)
	NETLIST=$(FINAL_RESULTS)/6_final.odb $(CHECK_RUN) scripts/check_vt_share.tcl 2>&1 | tee $(CHECKS)/check_vt_share.log
	@status=0; NETLIST=tests/cases/vt_share_bad.v $(CHECK_RUN) scripts/check_vt_share.tcl >$(CHECKS)/bad_vt_share.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(CHECKS)/bad_vt_share.log; echo "check_vt_share.tcl exited $$status on tests/cases/vt_share_bad.v, not 1"; exit 1; fi; \
	echo "check_vt_share.tcl fails on tests/cases/vt_share_bad.v"

# Four-state run of the synthesized netlist from unknown flip-flops (DR5), and
# the same run on a netlist whose grp_valid register has lost its reset.
.PHONY: check-xcheck
check-xcheck: $(SYNTH_STAGE)
	tests/run_xcheck.sh $(SYNTH_RESULTS)/1_2_yosys.v
	tests/run_xcheck_bad.sh

# The same four-state run on the final netlist, whose clock tree, repair
# buffers and scan stitching the synthesized one lacks.
.PHONY: check-xcheck-final
check-xcheck-final: $(FINAL_STAGE)
	tests/run_xcheck.sh $(FINAL_RESULTS)/6_final.v

# The timing ECO's swap and wire checks, on its own database: a Vt swap must pass, and a
# swap to another drive strength and a net without its wire must be refused.
.PHONY: check-eco
check-eco: eco
	@mkdir -p $(CHECKS)
	ODB=$(RESULTS)/5_4_eco.odb $(CHECK_RUN) tests/cases/eco_swap_bad.tcl 2>&1 | tee $(CHECKS)/eco_swap_bad.log
	@test "$$(grep -c '^PASS eco' $(CHECKS)/eco_swap_bad.log)" -eq 3

# Scan shift through every chain of the final netlist, in the order that the
# stitcher reports, and the same run on broken copies of it.
REPORTS := $(WORK_HOME)/reports/asap7/barometer_uge/$(FLOW_VARIANT)

.PHONY: check-scan
check-scan: $(FINAL_STAGE)
	tests/run_scan_shift.sh $(FINAL_RESULTS)/6_final.v $(FINAL_REPORTS)/scan_chains.rpt
	tests/run_scan_shift_bad.sh $(FINAL_RESULTS)/6_final.v $(FINAL_REPORTS)/scan_chains.rpt

# Insertion delay and skew of each clock, at every sink and at the port
# registers, one corner and one mode a session, with the final parasitics.
.PHONY: check-clocks
check-clocks: $(FINAL_STAGE)
	@mkdir -p $(CHECKS)
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  ODB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef CORNER=$$corner MODE=$$mode \
	  OUT=$(CHECKS)/clocks_$${corner}_$${mode}.txt $(CHECK_RUN) scripts/report_clocks.tcl \
	    >$(CHECKS)/clocks_$${corner}_$${mode}.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(CHECKS)/clocks_$${corner}_$${mode}.log || status=1; \
	done; done; exit $$status
	@mkdir -p $(BAD)
	GOOD_ODB=$(FINAL_RESULTS)/6_final.odb BAD_ODB=$(BAD)/clock_skew_bad.odb \
	$(CHECK_RUN) tests/cases/clock_skew_bad.tcl >$(BAD)/clock_skew_bad.log 2>&1
	@if ODB=$(BAD)/clock_skew_bad.odb OUT=$(BAD)/clocks_slow_func.txt CORNER=slow MODE=func \
	  $(CHECK_RUN) scripts/report_clocks.tcl >$(BAD)/report_clocks.log 2>&1; then \
	  echo "report_clocks.tcl passed port registers behind a delayed clock"; exit 1; \
	fi; \
	grep "^FAIL" $(BAD)/report_clocks.log; \
	grep -q "^FAIL core_clk port register skew" $(BAD)/report_clocks.log

# Timing and picture of the placed database, for the run records.
.PHONY: report-place
report-place: place
	@mkdir -p $(CHECKS)
	ODB=$(RESULTS)/3_place.odb OUT=$(CHECKS)/place_timing.txt $(CHECK_RUN) scripts/report_timing.tcl >/dev/null
	ODB=$(RESULTS)/3_place.odb OUT=$(CHECKS)/placed.png $(OPENROAD) -python -exit scripts/placement_image.py
	@head -4 $(CHECKS)/place_timing.txt

# Each check must fail on a bad input made by its script in tests/cases: the
# placed database with a macro moved into the notch, and a global-route grid
# crowded on M4.
BAD := $(CHECKS)/bad

.PHONY: check-own-bad
check-own-bad: global-place
	@mkdir -p $(BAD)
	GOOD_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(BAD)/macro_into_notch.odb \
	$(CHECK_RUN) tests/cases/macro_into_notch.tcl >$(BAD)/macro_into_notch.log 2>&1
	@if CHECK_ODB=$(BAD)/macro_into_notch.odb MAX_ROUTING_LAYER=M7 FLOW_DIR=$(CURDIR)/flow \
	  $(CHECK_RUN) scripts/check_floorplan.tcl >$(BAD)/check_floorplan.log 2>&1; then \
	  echo "check_floorplan.tcl passed a macro in the notch"; exit 1; \
	fi; \
	grep "^FAIL" $(BAD)/check_floorplan.log; \
	grep -q "^FAIL  macros inside the L.*gen_bank" $(BAD)/check_floorplan.log
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef BAD_ODB=$(BAD)/xbar_crowded.odb \
	$(CHECK_RUN) tests/cases/xbar_crowded.tcl >$(BAD)/xbar_crowded.log 2>&1
	@if CHECK_ODB=$(BAD)/xbar_crowded.odb FLOW_DIR=$(CURDIR)/flow \
	  $(CHECK_RUN) scripts/check_xbar_usage.tcl >$(BAD)/check_xbar_usage.log 2>&1; then \
	  echo "check_xbar_usage.tcl passed a crowded crossbar region"; exit 1; \
	fi; \
	grep "^FAIL" $(BAD)/check_xbar_usage.log; \
	grep -q "^FAIL  M4" $(BAD)/check_xbar_usage.log
	GOOD_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(BAD)/port_cell_far.odb \
	$(CHECK_RUN) tests/cases/port_cell_far.tcl >$(BAD)/port_cell_far.log 2>&1
	@if CHECK_ODB=$(BAD)/port_cell_far.odb FLOW_DIR=$(CURDIR)/flow PORT_STAGE=placed \
	  $(CHECK_RUN) scripts/check_port_cells.tcl >$(BAD)/check_port_cells.log 2>&1; then \
	  echo "check_port_cells.tcl passed a port buffer 120 um from its pin"; exit 1; \
	fi; \
	grep "^FAIL" $(BAD)/check_port_cells.log; \
	grep -q "^FAIL  port cells masks .*grp_ready" $(BAD)/check_port_cells.log

# UNIT PICTURES
# Placed cells coloured by unit, with the SRAMs, the notch and the clock tree, for
# the run records. Each target also feeds the drawing a copy of the cell list with
# the pass sequencer removed, which must be refused.
PICTURES := runs/img

define picture
.PHONY: picture-$(1)
picture-$(1): $(1)
	@mkdir -p $(CHECKS) $(BAD) $(PICTURES)
	ODB=$(3)/$(2).odb OUT=$(CHECKS)/$(2)_units.txt $(CHECK_RUN) scripts/plot_units.tcl \
	  >$(CHECKS)/$(2)_units.log
	python3 scripts/plot_units.py $(CHECKS)/$(2)_units.txt $(PICTURES)/$(1)_units.png \
	  --small $(PICTURES)/$(1)_units_small.png --title "$(4)/$(2).odb"
	@grep -v "^cell u_pass_seq " $(CHECKS)/$(2)_units.txt >$(BAD)/$(2)_units_no_pass_seq.txt
	@if python3 scripts/plot_units.py $(BAD)/$(2)_units_no_pass_seq.txt $(BAD)/$(1)_units.png \
	  >$(BAD)/plot_units_$(1).log 2>&1; then \
	  echo "plot_units.py drew a picture without the pass sequencer"; exit 1; \
	fi; \
	grep -q "no instances in u_pass_seq" $(BAD)/plot_units_$(1).log; \
	echo "plot_units.py refuses a cell list without the pass sequencer"
endef

# $(1) stage, $(2) database, $(3) results folder, $(4) variant
$(eval $(call picture,place,3_place,$(RESULTS),$(FLOW_VARIANT)))
$(eval $(call picture,final,6_final,$(RESULTS),$(FLOW_VARIANT)))

# CI
# CI stops after global placement: the hooks fail that stage on an
# unconstrained endpoint, an SDC object that matches nothing, an illegal macro
# or an unconnected supply, and the floorplan check follows.
.PHONY: ci-place
ci-place: check-floorplan

.PHONY: ci-early
ci-early: global-place
	$(SIGNOFF) run signoff/barometer_uge.toml --early $(RESULTS)/3_3_place_gp.odb

.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Rebuilds from an empty flow folder to GDS, then runs the signoff command and
# the project's own checks. Every step runs, and any failure fails the target,
# an open sign-off item too: only SIGNOFF PASS passes.
OWN_CHECKS ?= check-floorplan check-ports check-xbar check-depth check-vt-share check-xcheck \
              check-xcheck-final check-scan check-clocks check-eco

.PHONY: signoff
signoff:
	@case "$(WORK_HOME)" in $(CURDIR)/build/?*) ;; *) echo "FLOW_WORK must lie under build/"; exit 1 ;; esac
	rm -rf $(WORK_HOME)
	$(MAKE) --no-print-directory $(FINAL_STAGE)
	$(MAKE) --no-print-directory signoff-checks

# The checks of make signoff on the flow folder as it stands. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv. The own checks run beside the
# sign-off call on CHECK_CORES threads, and print their logs as they end.
SIGNOFF_ARGS ?=
CHECK_CORES ?= 4
.PHONY: signoff-checks
signoff-checks: $(FINAL_STAGE)
	@status=0; \
	mkdir -p $(CHECKS); \
	{ $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D flow=$(FLOW_WORK) $(SIGNOFF_ARGS) \
	  >$(CHECKS)/signoff.log 2>&1; echo $$? >$(CHECKS)/signoff.status; } & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check NUM_CORES=$(CHECK_CORES) || status=1; \
	done; \
	wait $$signoff_pid; \
	cat $(CHECKS)/signoff.log; \
	test "$$(cat $(CHECKS)/signoff.status)" = 0 || status=1; \
	grep -q "^SIGNOFF PASS" $(CHECKS)/signoff.log || status=1; \
	exit $$status
