# mancos_tm build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

# Design
export DESIGN ?= mancos_tm
export LANES ?= 2

# Machine share of one build
export THREADS ?= 8
CORES ?= 0-7

# Folders
export BUILD_DIR ?= $(CURDIR)/build/$(DESIGN)
export REPORTS_DIR := $(BUILD_DIR)/reports
export LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python

# Sources
export VERILOG_FILES ?= rtl/tm_pkg.sv $(filter-out rtl/tm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_COMMON := constraints/common.sdc

# Kit views
# The first threshold voltage gives the flip-flops. SLVT may hold at most 25% of the cells.
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVORS ?= LVT SLVT
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst LVT,L,$(patsubst SLVT,SL,$(patsubst RVT,R,$(1))))
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVORS))_$(1)_nldm_220123.lib \
  $(foreach vt,$(VT_FLAVORS),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
export LIB_FILES_STD := $(call corner_libs,SS)
export LIB_FILES_MACRO := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export LIB_FILES := $(LIB_FILES_STD) $(LIB_FILES_MACRO)
export SLOW_LIB_FILES := $(LIB_FILES)
export TYPICAL_LIB_FILES := $(call corner_libs,TT) $(LIB_FILES_MACRO)
export FAST_LIB_FILES := $(call corner_libs,FF) $(LIB_FILES_MACRO)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells that no step may use
# Flip-flops are limited to those with a scan twin, and clock gates to the instantiated one.
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* \
  ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8*

export SDC_FILE := $(BUILD_DIR)/1_synth.sdc
export SCAN_CHAINS := 16

include tools/tools.mk

KIT_SETTINGS = --set DESIGN=$(DESIGN) --set LANES=$(LANES) --set PLATFORM_DIR=$(PLATFORM_DIR) \
  --set LIB_FILES="$(LIB_FILES)" --set FAST_LIB_FILES="$(FAST_LIB_FILES)" --set SC_LEF="$(SC_LEF)" \
  --set ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" --set DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Run one step with its log: $(call step,name,log,command)
define step
@echo "== $(1): started $$(date +%T), log $(LOG_DIR)/$(2).log"
@start=$$SECONDS; \
if ! $(3) > $(LOG_DIR)/$(2).log 2>&1; then \
  tail -n 40 $(LOG_DIR)/$(2).log; echo "== $(1): FAILED after $$((SECONDS - start)) s"; exit 1; \
fi; \
echo "== $(1): done in $$((SECONDS - start)) s"
endef

$(BUILD_DIR) $(REPORTS_DIR) $(LOG_DIR) $(STAMP_DIR):
	@mkdir -p $@

.PHONY: FORCE
FORCE:

# Synthesis
$(STAMP_DIR)/synth.json: FORCE | $(STAMP_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(KIT_SETTINGS) --set VERILOG_FILES="$(VERILOG_FILES)" \
	  --set TOOL="$(SYNTH_TOOL_VERSION)" -- $(VERILOG_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) $(SDC_COMMON)

# Inline the common constraints so that the layout reads one file
$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.sdc &: $(STAMP_DIR)/synth.json | $(REPORTS_DIR) $(LOG_DIR)
	@rm -f $(BUILD_DIR)/1_synth.v
	@sed -e '\#^source $(SDC_COMMON)#{r $(SDC_COMMON)' -e 'd}' $(SDC_FUNC) > $(BUILD_DIR)/1_synth.sdc
	$(call step,synth,1_synth,$(SYNTH_COMMAND))
	@grep -h "cells, .* registers" $(LOG_DIR)/1_synth.log | sed 's/^.*\] /   /'

.PHONY: synth
synth: $(BUILD_DIR)/1_synth.v

# Cell count by unit
.PHONY: cell-count
cell-count: $(BUILD_DIR)/1_synth.v | $(REPORTS_DIR)
	@$(PYTHON) scripts/cell_count.py --lanes $(LANES) --out $(REPORTS_DIR)/cells_by_unit.txt \
	  $(BUILD_DIR)/1_synth.v $(LIB_FILES)

# Layout stages, each on the database of the one before
# Every file in flow/ that is no stage script is taken to be read by all stages.
LAYOUT_STAGES := floorplan scan_swap tapcell pdn global_place spares scan_stitch place cts global_route detail_route finish eco views
FLOW_OWN_STEPS := flow/gds.py flow/picture.tcl flow/final_picture.tcl flow/units_picture.tcl flow/spares_picture.tcl \
  flow/views_arrival.tcl flow/views_lef.tcl
FLOW_COMMON = $(filter-out $(LAYOUT_STAGES:%=flow/%.tcl) $(FLOW_OWN_STEPS),$(sort $(shell find flow -type f 2>/dev/null)))
LAYOUT_SETTINGS = $(KIT_SETTINGS) --set TOOL="$(LAYOUT_TOOL_VERSION)"

# $(call layout_stage,stage,log,inputs,outputs)
define layout_stage
$(STAMP_DIR)/$(1).json: $(3:%=$(BUILD_DIR)/%) $(SDC_FILE) FORCE | $(STAMP_DIR)
	@$(PYTHON) scripts/stamp.py $$@ $$(LAYOUT_SETTINGS) -- flow/$(1).tcl $$(FLOW_COMMON) $(3:%=$(BUILD_DIR)/%) $(SDC_FILE)

$(4:%=$(BUILD_DIR)/%) &: $(STAMP_DIR)/$(1).json | $(REPORTS_DIR) $(LOG_DIR)
	@rm -f $(4:%=$(BUILD_DIR)/%)
	$$(call step,$(1),$(2),$$(call LAYOUT_COMMAND,$(1)))
	@for output in $(4:%=$(BUILD_DIR)/%); do \
	  test -s $$$$output || { echo "== $(1): $$$$output was not written"; exit 1; }; \
	done

.PHONY: $(1)
$(1): $(4:%=$(BUILD_DIR)/%)
endef

$(eval $(call layout_stage,floorplan,2_1_floorplan,1_synth.v,2_1_floorplan.odb))
$(eval $(call layout_stage,scan_swap,2_2_scan_swap,2_1_floorplan.odb,2_2_scan.odb))
$(eval $(call layout_stage,tapcell,2_3_tapcell,2_2_scan.odb,2_3_tap.odb))
$(eval $(call layout_stage,pdn,2_4_pdn,2_3_tap.odb,2_4_pdn.odb))
$(eval $(call layout_stage,global_place,3_1_global_place,2_4_pdn.odb,3_1_gpl.odb))
$(eval $(call layout_stage,spares,3_1_spares,3_1_gpl.odb,3_1_spares.odb))
$(eval $(call layout_stage,scan_stitch,3_2_scan_stitch,3_1_spares.odb,3_2_stitch.odb))
$(eval $(call layout_stage,place,3_3_place,3_2_stitch.odb,3_3_place.odb 3_place.def))
$(eval $(call layout_stage,cts,4_cts,3_3_place.odb,4_cts.odb))
$(eval $(call layout_stage,global_route,5_1_global_route,4_cts.odb,5_1_grt.odb))
$(eval $(call layout_stage,detail_route,5_2_detail_route,5_1_grt.odb,5_2_route.odb))
$(eval $(call layout_stage,finish,6_finish,5_2_route.odb,6_final.odb 6_final.def 6_final.v 6_final.spef))
$(eval $(call layout_stage,eco,7_eco,6_final.odb,7_eco.odb 7_eco.def 7_eco.v 7_eco.spef))

# GDS with the kit's cell layouts merged in
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/gds.py
	$(call step,gds,6_gds,$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds)

$(BUILD_DIR)/7_eco.gds: $(BUILD_DIR)/7_eco.def flow/gds.py
	$(call step,eco gds,7_gds,$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/7_eco.def $(BUILD_DIR)/7_eco.gds)

.PHONY: route gds eco-gds
route: $(BUILD_DIR)/6_final.gds
gds: $(BUILD_DIR)/6_final.gds
eco-gds: $(BUILD_DIR)/7_eco.gds

# Hand-off views of the ECO database
# FINAL names the layout of the views and the checks in BUILD_DIR, the ECO round's by default.
export FINAL ?= 7_eco
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
view_libs = $($(patsubst SS,SLOW,$(patsubst TT,TYPICAL,$(patsubst FF,FAST,$(1))))_LIB_FILES)
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef \
  $(VIEWS_DIR)/$(DESIGN)_spares.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef \
    $(VIEWS_DIR)/$(DESIGN)_func_$(corner).sdc $(VIEWS_DIR)/$(DESIGN)_shift_$(corner).sdc)

# Keep the arrivals and the model's constraints for the checks
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/arrival_$(corner).txt $(VIEWS_DIR)/model_$(corner).sdc)

$(VIEWS_DIR):
	@mkdir -p $@

# Link the layout and netlist of the final database
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/$(FINAL).gds | $(VIEWS_DIR)
	@ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/$(FINAL).v | $(VIEWS_DIR)
	@ln -f $< $@ 2>/dev/null || cp $< $@

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(BUILD_DIR)/$(FINAL).spef | $(VIEWS_DIR)
	@ln -f $< $@ 2>/dev/null || cp $< $@

# Spare-cell map for metal-only ECOs
$(VIEWS_DIR)/$(DESIGN)_spares.txt: $(BUILD_DIR)/$(FINAL).def scripts/spare_map.py scripts/check_floorplan.py \
  | $(VIEWS_DIR)
	@$(PYTHON) scripts/spare_map.py --def $< --out $@

# Abstract
$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/$(FINAL).odb flow/views_lef.tcl | $(VIEWS_DIR) $(LOG_DIR)
	$(call step,abstract,8_views_lef,$(call LAYOUT_SCRIPT,flow/views_lef.tcl))

# Clock arrival at the port registers, one corner a session
$(VIEWS_DIR)/arrival_%.txt: $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).spef $(SDC_FILE) flow/views_arrival.tcl \
  flow/clock_leads.tcl | $(VIEWS_DIR) $(LOG_DIR)
	$(call step,arrival $*,8_views_arrival_$*,VIEW_CORNER=$* VIEW_LIB_FILES="$(call view_libs,$*)" \
	  $(call LAYOUT_SCRIPT,flow/views_arrival.tcl))

# Constraints that stand alone, and those of the timing model
VIEW_DATABASE = $(patsubst $(CURDIR)/%,%,$(BUILD_DIR))/$(FINAL).odb
$(VIEWS_DIR)/$(DESIGN)_func_%.sdc $(VIEWS_DIR)/$(DESIGN)_shift_%.sdc $(VIEWS_DIR)/model_%.sdc: \
  $(VIEWS_DIR)/arrival_%.txt scripts/handoff_sdc.py $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)
	@for mode in func shift; do \
	  $(PYTHON) scripts/handoff_sdc.py --sdc constraints/$$mode.sdc --arrival $< --database $(VIEW_DATABASE) \
	    --out $(VIEWS_DIR)/$(DESIGN)_$${mode}_$*.sdc | grep -v '^handoff_sdc:   ' || exit 1; \
	done
	@$(PYTHON) scripts/handoff_sdc.py --sdc $(SDC_FUNC) --arrival $< --database $(VIEW_DATABASE) \
	  --out $(VIEWS_DIR)/model_$*.sdc --no-driving-cell > /dev/null

# Timing model, one corner a session
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/model_%.sdc $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).spef flow/views.tcl \
  | $(LOG_DIR)
	$(call step,timing model $*,8_views_model_$*,VIEW_CORNER=$* VIEW_LIB_FILES="$(call view_libs,$*)" \
	  VIEW_SDC=$< $(call LAYOUT_SCRIPT,flow/views.tcl))

.PHONY: views
views: $(VIEW_FILES)
	@echo "== views: $(VIEWS_DIR)"

# Checks of the hand-off views, each run even when one before it fails
# A folder of altered copies can be checked in place of the views (VIEWS_UNDER_CHECK=FOLDER).
TIMER_SESSION = $(PIN_CORES) sta -no_init -no_splash -exit
VIEWS_UNDER_CHECK ?= $(VIEWS_DIR)
.PHONY: check-lef check-liberty check-sdc check-views
check-lef: $(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(FINAL).def
	$(PYTHON) scripts/check_lef.py --lef $(VIEWS_UNDER_CHECK)/$(DESIGN).lef --def $(BUILD_DIR)/$(FINAL).def

check-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/model_$(corner).sdc)
	@failed=""; for corner in $(VIEW_CORNERS); do \
	  LAYOUT_SESSION='$(LAYOUT_SESSION)' $(PYTHON) scripts/check_liberty.py --corner $$corner \
	    --lib $(VIEWS_UNDER_CHECK)/$(DESIGN)_$$corner.lib --sdc $(VIEWS_UNDER_CHECK)/model_$$corner.sdc --work $(CHECK_DIR)/views \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "== check-liberty failed at:$$failed"; exit 1; fi

check-sdc: $(VIEWS_DIR)/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_func_$(corner).sdc \
  $(VIEWS_DIR)/$(DESIGN)_shift_$(corner).sdc)
	TIMER_SESSION='$(TIMER_SESSION)' $(PYTHON) scripts/check_sdc.py --netlist $(VIEWS_DIR)/$(DESIGN).v \
	  --design $(DESIGN) --work $(CHECK_DIR)/views --jobs $(THREADS) \
	  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,func shift,$(VIEWS_UNDER_CHECK)/$(DESIGN)_$(mode)_$(corner).sdc))

check-views:
	@failed=""; for check in check-lef check-liberty check-sdc; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "== view checks failed:$$failed"; exit 1; fi

# Routed layout picture
.PHONY: final-picture
final-picture: $(BUILD_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_picture.tcl > $(LOG_DIR)/6_picture.log 2>&1
	@echo "picture: $(REPORTS_DIR)/6_final_layout.png"

# Picture for the README: cells of the final layout coloured by unit over the macros
# The picture needs the GUI, which ends with status 0 even on an error, so the log and the file are checked.
.PHONY: readme-picture
readme-picture: | $(REPORTS_DIR) $(LOG_DIR)
	@test -s $(BUILD_DIR)/7_eco.def || { echo "readme-picture: no $(BUILD_DIR)/7_eco.def"; exit 1; }
	@rm -f $(REPORTS_DIR)/layout_units.png
	$(call step,units picture,layout_units,PICTURE_DEF=$(BUILD_DIR)/7_eco.def \
	  PICTURE_FILE=$(REPORTS_DIR)/layout_units.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(PIN_CORES) openroad -no_splash -gui -exit flow/units_picture.tcl)
	@if grep -q "ERROR" $(LOG_DIR)/layout_units.log || ! test -s $(REPORTS_DIR)/layout_units.png; then \
	  grep "ERROR" $(LOG_DIR)/layout_units.log; echo "== units picture: not written"; exit 1; \
	fi
	@echo "   picture: $(REPORTS_DIR)/layout_units.png"

# Picture of the spare clusters on the final layout
# The picture needs the GUI, which ends with status 0 even on an error, so the log and the file are checked.
.PHONY: spares-picture
spares-picture: | $(REPORTS_DIR) $(LOG_DIR)
	@test -s $(BUILD_DIR)/$(FINAL).def || { echo "spares-picture: no $(BUILD_DIR)/$(FINAL).def"; exit 1; }
	@rm -f $(REPORTS_DIR)/spares.png
	$(call step,spares picture,spares_picture,PICTURE_DEF=$(BUILD_DIR)/$(FINAL).def \
	  PICTURE_FILE=$(REPORTS_DIR)/spares.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(PIN_CORES) openroad -no_splash -gui -exit flow/spares_picture.tcl)
	@if grep -q "ERROR" $(LOG_DIR)/spares_picture.log || ! test -s $(REPORTS_DIR)/spares.png; then \
	  grep "ERROR" $(LOG_DIR)/spares_picture.log; echo "== spares picture: not written"; exit 1; \
	fi
	@grep "^spares_picture:" $(LOG_DIR)/spares_picture.log | sed 's/^/   /'

# Constraints and taps of the placed design, before routing
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
# The whole sign-off fits this machine's memory at about 110,000 cells with 4 cores
SIGNOFF_JOBS ?= 4
# Extra options of the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: early
early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff_early

# Floorplan and scan targets of the placed design
.PHONY: check-floorplan
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(LATEST_DEF) \
	  --chains $(REPORTS_DIR)/scan_chains.txt --lanes $(LANES) --pending tb/pending

# The floorplan check on faulty copies of the placed DEF, each of which must fail
# its named spare-cell check and the check as a whole
.PHONY: check-floorplan-faults
check-floorplan-faults: $(PLACED_DEF)
	@$(PYTHON) tests/cases/floorplan_faults.py --def $(PLACED_DEF) --out $(CHECK_DIR)/floorplan_faults
	@status=0; while IFS=$$'\t' read -r name check; do \
	  if out=$$($(PYTHON) scripts/check_floorplan.py --def $(CHECK_DIR)/floorplan_faults/$$name.def \
	      --chains $(REPORTS_DIR)/scan_chains.txt --lanes $(LANES) 2>&1); then \
	    echo "== $$name: the check passed"; status=1; \
	  elif grep -q "^FAIL $$check:" <<< "$$out"; then \
	    echo "== $$name: fails as it must, $$(grep "^FAIL $$check:" <<< "$$out" | cut -c1-160)"; \
	  else \
	    echo "== $$name: failed, but not at $$check"; status=1; \
	  fi; \
	done < $(CHECK_DIR)/floorplan_faults/expected.txt; \
	exit $$status

# Layout picture of the placed design
.PHONY: picture
picture: $(BUILD_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@echo "picture: $(REPORTS_DIR)/place.png"

# Function checks of the sign-off: lock, design description, bench and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff_function

# Bench in the four-state simulator, one run a test
.PHONY: sim
sim:
	$(PYTHON) scripts/bench_runs.py --design design.json --command "$(SIM_COMMAND)" --out build/sim

# Checks that the sign-off does not measure
CHECK_DIR := $(BUILD_DIR)/checks
LATEST_DEF = $(firstword $(wildcard $(BUILD_DIR)/$(FINAL).def $(BUILD_DIR)/6_final.def) $(BUILD_DIR)/3_place.def)
SCAN_NETLIST = $(firstword $(wildcard $(BUILD_DIR)/$(FINAL).v $(BUILD_DIR)/6_final.v) $(BUILD_DIR)/3_place.v)
FLOORPLAN_DEF ?= $(BUILD_DIR)/2_1_floorplan.def
PLACED_DEF ?= $(BUILD_DIR)/3_place.def
CLOCK_CHECK_FLAGS ?=
ROUTE_CHECK_FLAGS ?=

# Netlist and DEF views of layout databases for the checks
$(BUILD_DIR)/3_place.v: $(BUILD_DIR)/3_3_place.odb | $(LOG_DIR)
	$(call step,placed netlist,3_place_netlist,CHECK_DB=$< CHECK_NETLIST=$@ $(call LAYOUT_SCRIPT,scripts/write_views.tcl))

$(BUILD_DIR)/2_1_floorplan.def: $(BUILD_DIR)/2_1_floorplan.odb | $(LOG_DIR)
	$(call step,floorplan DEF,2_1_floorplan_def,CHECK_DB=$< CHECK_DEF=$@ $(call LAYOUT_SCRIPT,scripts/write_views.tcl))

.PHONY: scan-check xcheck vt-check util-check clock-check bank-report checks

# Scan shift through every chain of the stitched netlist
scan-check: $(SCAN_NETLIST) $(REPORTS_DIR)/scan_chains.txt
	SIM_COMMAND='$(CHECK_SIM_COMMAND)' $(PYTHON) scripts/scan_check.py --netlist $(SCAN_NETLIST) \
	  --chains $(REPORTS_DIR)/scan_chains.txt --work $(CHECK_DIR)/scan

# Four-state reset run of the RTL
xcheck:
	SIM_COMMAND='$(CHECK_SIM_COMMAND)' $(PYTHON) scripts/xcheck.py --work $(CHECK_DIR)/xcheck \
	  --lanes $(LANES) $(VERILOG_FILES)

# Threshold-voltage mix
vt-check: $(LATEST_DEF)
	$(PYTHON) scripts/vt_check.py $(LATEST_DEF)

# Utilization at the floorplan and now
util-check: $(FLOORPLAN_DEF) $(LATEST_DEF)
	$(PYTHON) scripts/util_check.py --floorplan $(FLOORPLAN_DEF) --layout $(LATEST_DEF) --pending tb/pending

# Clock insertion, skew, macro clock lead and clock slew, each mode and corner
clock-check:
	LAYOUT_SESSION='$(LAYOUT_SESSION)' $(PYTHON) scripts/clock_check.py --work $(CHECK_DIR)/clock $(CLOCK_CHECK_FLAGS)

# Bank read latency and the bank-to-lane paths of the final database, setup at SS and hold at FF
# BANK_SPEF takes corner=file pairs (slow, fast), such as the sign-off's extraction, in place of the ECO's.
# BANK_ESTIMATE=place or tree times an earlier database (BANK_DB, BANK_NETLIST) by estimated wires.
BANK_NETLIST ?= $(BUILD_DIR)/$(FINAL).v
BANK_DB ?= $(BUILD_DIR)/$(FINAL).odb
BANK_SPEF ?=
BANK_ESTIMATE ?=
BANK_REPORT ?= $(REPORTS_DIR)/bank_report.txt
bank-report:
	LAYOUT_SESSION='$(LAYOUT_SESSION)' $(PYTHON) scripts/bank_report.py --netlist $(BANK_NETLIST) \
	  --db $(BANK_DB) $(BANK_SPEF:%=--spef %) $(BANK_ESTIMATE:%=--estimate %) --work $(CHECK_DIR)/bank \
	  --report $(BANK_REPORT)

# Bank read latency of any netlist, such as a synthesized one
.PHONY: bank-latency
bank-latency:
	$(PYTHON) scripts/bank_report.py --latency-only --netlist $(BANK_NETLIST) --work $(CHECK_DIR)/bank_latency \
	  --report $(REPORTS_DIR)/bank_latency.txt

# Banks, lanes and crossbar registers of the final database, placed by query
.PHONY: floorplan-report
floorplan-report: | $(REPORTS_DIR) $(LOG_DIR)
	@test -s $(BUILD_DIR)/7_eco.odb || { echo "floorplan-report: no $(BUILD_DIR)/7_eco.odb"; exit 1; }
	$(call step,floorplan report,floorplan_report,CHECK_DB=$(BUILD_DIR)/7_eco.odb \
	  CHECK_REPORT=$(REPORTS_DIR)/floorplan_report.txt $(call LAYOUT_SCRIPT,scripts/floorplan_report.tcl))
	@echo "   report: $(REPORTS_DIR)/floorplan_report.txt"

# Every project check, each run even when one before it fails; each verdict is
# printed and written to $(CHECK_DIR)/verdicts.txt, and any failure fails the target.
# A check that passes with an item held open by tb/pending prints a line
# starting OPEN, and its verdict is open.
PROJECT_CHECKS ?= equiv scan-check xcheck vt-check util-check clock-check bank-report check-floorplan check-route \
  saturation
checks:
	@mkdir -p $(CHECK_DIR); : > $(CHECK_DIR)/verdicts.txt; failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check 2>&1 | tee $(CHECK_DIR)/$$check.log; then \
	    if grep -q '^OPEN ' $(CHECK_DIR)/$$check.log; then verdict=open; else verdict=pass; fi; \
	  else verdict=FAIL; failed="$$failed $$check"; fi; \
	  echo "$$check $$verdict" >> $(CHECK_DIR)/verdicts.txt; \
	done; \
	echo "== project checks ($(CHECK_DIR)/verdicts.txt):"; sed 's/^/   /' $(CHECK_DIR)/verdicts.txt; \
	if [ -n "$$failed" ]; then echo "== checks failed:$$failed"; exit 1; fi

# Final database held to zero router markers and no negative slack, unless pending
# The sign-off judges the ECO round's layout, so that is the one checked here.
.PHONY: check-route
check-route: $(BUILD_DIR)/$(FINAL).def
	$(PYTHON) scripts/check_route.py --build $(BUILD_DIR) --design $(DESIGN) --pending tb/pending $(ROUTE_CHECK_FLAGS)

# Equivalence of a netlist with the RTL, by default the one that the sign-off judges
# The RTL is proven against the synthesized netlist, and that against NETLIST in two steps.
NETLIST ?= $(BUILD_DIR)/7_eco.v

.PHONY: equiv
equiv: $(BUILD_DIR)/1_synth.v $(NETLIST) | $(LOG_DIR)
	@echo "== equiv: the RTL against $(BUILD_DIR)/1_synth.v, $(THREADS) threads on cores $(CORES)"
	$(call step,equiv inputs,equiv_inputs,$(EQUIV_PREPARE_COMMAND))
	$(call step,equiv reference,equiv_reference,$(EQUIV_REFERENCE_COMMAND))
	$(call step,equiv,equiv,$(EQUIV_COMMAND))
	@$(EQUIV_VERDICT) $(LOG_DIR)/equiv.log
	@echo "== equiv: $(BUILD_DIR)/1_synth.v against $(NETLIST) with shared gate enables, registers paired"
	$(call step,equiv gates inputs,equiv_gates_inputs,$(EQUIV_GATES_PREPARE_COMMAND))
	$(call step,equiv gates,equiv_gates,$(EQUIV_GATES_COMMAND))
	@$(EQUIV_VERDICT) $(LOG_DIR)/equiv_gates.log
	@echo "== equiv: $(NETLIST) with shared gate enables against itself as laid out, registers paired"
	$(call step,equiv layout inputs,equiv_layout_inputs,$(EQUIV_LAYOUT_PREPARE_COMMAND))
	$(call step,equiv layout,equiv_layout,$(EQUIV_LAYOUT_COMMAND))
	@$(EQUIV_VERDICT) $(LOG_DIR)/equiv_layout.log

# Saturation proof and cover of the event counter
# The proof's files name the bench models and the RTL by relative paths, so it
# runs in a copy of tb/ and rtl/ and writes nothing into the sources.
FORMAL_DIR := $(BUILD_DIR)/formal
.PHONY: saturation
saturation:
	@rm -rf $(FORMAL_DIR); mkdir -p $(FORMAL_DIR)/tb
	@cp -r tb/formal tb/models $(FORMAL_DIR)/tb/; cp -r rtl $(FORMAL_DIR)/
	@echo "== saturation: proof and cover of the event counter, in $(FORMAL_DIR)/tb/formal"
	cd $(FORMAL_DIR)/tb/formal && $(PIN_CORES) sby -f tm_event_counter.sby

# Whole sign-off from an empty build: the flow to GDS with its ECO round, then the
# sign-off command and every project check, each run even when the sign-off or
# another check fails; any failure fails the target
# The ECO round extracts the layout itself here, so ECO_SPEF is cleared.
.PHONY: signoff
signoff:
	rm -rf $(BUILD_DIR)
	@env -u ECO_SPEF $(MAKE) --no-print-directory route eco eco-gds
	@status=0; \
	$(PIN_CORES) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Continuous integration
.PHONY: ci
ci:
	@echo "== ci: function checks and the saturation proof, then the flow at full size through the ECO round, $(THREADS) threads on cores $(CORES)"
	@$(MAKE) --no-print-directory function
	@$(MAKE) --no-print-directory saturation
	@$(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory early
	@$(MAKE) --no-print-directory check-floorplan
	@$(MAKE) --no-print-directory check-floorplan-faults
	@env -u ECO_SPEF $(MAKE) --no-print-directory route eco eco-gds
	@$(MAKE) --no-print-directory check-route
	@$(MAKE) --no-print-directory scan-check
	@$(MAKE) --no-print-directory equiv NETLIST=$(BUILD_DIR)/7_eco.v

.PHONY: print-%
print-%:
	@echo '$($*)'

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)
