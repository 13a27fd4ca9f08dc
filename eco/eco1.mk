# Release 1.4: functional ECO on the release 1.3 database

ECO_DESIGN := mancos_tm_eco1
BASE_BUILD_DIR := $(CURDIR)/build/$(DESIGN)
ECO_BUILD_DIR := $(CURDIR)/build/$(ECO_DESIGN)
ECO_SRC := $(ECO_BUILD_DIR)/src
ECO_FINAL := 8_eco1
ECO_CONFIG := signoff/$(ECO_DESIGN).toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_VERILOG_FILES := $(patsubst rtl/%,build/$(ECO_DESIGN)/src/rtl/%,$(VERILOG_FILES))
ECO_OUTPUTS := $(foreach suffix,odb def v spef,$(ECO_BUILD_DIR)/$(ECO_FINAL).$(suffix)) \
  $(ECO_BUILD_DIR)/reports/scan_chains.txt

# Settings of the project checks and the proof on the ECO database
ECO_CHECK_SETTINGS = BUILD_DIR=$(ECO_BUILD_DIR) VERILOG_FILES="$(ECO_VERILOG_FILES)" FINAL=$(ECO_FINAL) \
  NETLIST=$(ECO_BUILD_DIR)/$(ECO_FINAL).v EQUIV_DIR=$(CURDIR)/build/equiv_eco1 \
  FLOORPLAN_DEF=$(BASE_BUILD_DIR)/2_1_floorplan.def PLACED_DEF=$(ECO_BUILD_DIR)/$(ECO_FINAL).def \
  CLOCK_CHECK_FLAGS="--db $(ECO_BUILD_DIR)/$(ECO_FINAL).odb --parasitics extract" \
  BANK_SPEF="slow=$(ECO_BUILD_DIR)/$(ECO_FINAL).spef fast=$(ECO_BUILD_DIR)/$(ECO_FINAL).spef" \
  ROUTE_CHECK_FLAGS="--design $(ECO_DESIGN) --log $(ECO_BUILD_DIR)/logs/$(ECO_FINAL).log \
    --drc $(BASE_BUILD_DIR)/reports/5_2_route_drc.rpt --drc $(BASE_BUILD_DIR)/reports/7_eco_route_drc.rpt \
    --drc $(ECO_BUILD_DIR)/reports/eco1_route_drc_1.rpt --drc $(ECO_BUILD_DIR)/reports/eco1_route_drc_2.rpt"

# The rules build the ECO from the base's make; its checks run in a make of their own
ifneq ($(abspath $(BUILD_DIR)),$(ECO_BUILD_DIR))

# Run one step with its log in the ECO's folder: $(call eco_step,name,log,command)
define eco_step
@echo "== $(1): started $$(date +%T), log $(ECO_BUILD_DIR)/logs/$(2).log"
@start=$$SECONDS; \
if ! $(3) > $(ECO_BUILD_DIR)/logs/$(2).log 2>&1; then \
  tail -n 40 $(ECO_BUILD_DIR)/logs/$(2).log; echo "== $(1): FAILED after $$((SECONDS - start)) s"; exit 1; \
fi; \
echo "== $(1): done in $$((SECONDS - start)) s"
endef

$(ECO_BUILD_DIR)/stamps $(ECO_BUILD_DIR)/logs $(ECO_BUILD_DIR)/reports:
	@mkdir -p $@

# Patched copy of the frozen sources
$(ECO_BUILD_DIR)/stamps/src.json: FORCE | $(ECO_BUILD_DIR)/stamps
	@$(PYTHON) scripts/stamp.py $@ -- eco/apply.sh $(ECO_PATCHES) design.json \
	  $(sort $(shell find rtl tb model tests -type f))

$(ECO_SRC)/.applied: $(ECO_BUILD_DIR)/stamps/src.json | $(ECO_BUILD_DIR)/logs
	$(call eco_step,eco1 sources,eco1_apply,eco/apply.sh $(ECO_SRC))
	@touch $@

# Synthesis of the patched RTL by the same script
.PHONY: eco1-synth
eco1-synth: $(ECO_SRC)/.applied
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_BUILD_DIR) VERILOG_FILES="$(ECO_VERILOG_FILES)"

$(ECO_BUILD_DIR)/1_synth.v $(ECO_BUILD_DIR)/1_synth.sdc: eco1-synth
	@test -s $@

# Cones of the changed and new registers, copied from the patched synthesis
$(ECO_BUILD_DIR)/stamps/cones.json: $(ECO_BUILD_DIR)/1_synth.v $(BASE_BUILD_DIR)/7_eco.v FORCE \
  | $(ECO_BUILD_DIR)/stamps
	@$(PYTHON) scripts/stamp.py $@ --set LIB_FILES="$(LIB_FILES)" -- scripts/eco_cones.py scripts/netlist_reader.py \
	  scripts/layout_reader.py $(ECO_BUILD_DIR)/1_synth.v $(BASE_BUILD_DIR)/7_eco.v

$(ECO_BUILD_DIR)/eco1_patch.tcl: $(ECO_BUILD_DIR)/stamps/cones.json | $(ECO_BUILD_DIR)/logs
	@rm -f $@
	$(call eco_step,eco1 cones,eco1_cones,$(PIN_CORES) $(PYTHON) scripts/eco_cones.py \
	  --base $(BASE_BUILD_DIR)/7_eco.v --new $(ECO_BUILD_DIR)/1_synth.v \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(LIB_FILES) --out $(ECO_BUILD_DIR)/eco1_patch.json)
	@grep "^eco_cones: .*\(changed\|new registers\)" $(ECO_BUILD_DIR)/logs/eco1_cones.log | cut -c1-160 | sed 's/^/   /'
	@test -s $@

# ECO round on the routed base database
ECO_LAYOUT_INPUTS := $(ECO_BUILD_DIR)/eco1_patch.tcl $(BASE_BUILD_DIR)/7_eco.odb $(BASE_BUILD_DIR)/7_eco.spef \
  $(BASE_BUILD_DIR)/reports/scan_chains.txt $(ECO_BUILD_DIR)/1_synth.sdc

$(ECO_BUILD_DIR)/stamps/eco1.json: $(ECO_LAYOUT_INPUTS) FORCE | $(ECO_BUILD_DIR)/stamps
	@$(PYTHON) scripts/stamp.py $@ $(LAYOUT_SETTINGS) -- eco/eco1.tcl $(FLOW_COMMON) $(ECO_LAYOUT_INPUTS)

$(ECO_OUTPUTS) &: $(ECO_BUILD_DIR)/stamps/eco1.json | $(ECO_BUILD_DIR)/logs $(ECO_BUILD_DIR)/reports
	@rm -f $(ECO_OUTPUTS)
	$(call eco_step,eco1,$(ECO_FINAL),ECO_BASE_DB=$(BASE_BUILD_DIR)/7_eco.odb ECO_BASE_SPEF=$(BASE_BUILD_DIR)/7_eco.spef \
	  ECO_BASE_CHAINS=$(BASE_BUILD_DIR)/reports/scan_chains.txt ECO_PATCH=$(ECO_BUILD_DIR)/eco1_patch.tcl \
	  SDC_FILE=$(ECO_BUILD_DIR)/1_synth.sdc BUILD_DIR=$(ECO_BUILD_DIR) REPORTS_DIR=$(ECO_BUILD_DIR)/reports \
	  $(LAYOUT_SESSION) eco/eco1.tcl)
	@grep "^eco1: .*\(cells added\|round\)\|^worst slack\|^tns" $(ECO_BUILD_DIR)/logs/$(ECO_FINAL).log | sed 's/^/   /'
	@for output in $(ECO_OUTPUTS); do \
	  test -s $$output || { echo "== eco1: $$output was not written"; exit 1; }; \
	done

$(ECO_BUILD_DIR)/$(ECO_FINAL).gds: $(ECO_BUILD_DIR)/$(ECO_FINAL).def flow/gds.py
	$(call eco_step,eco1 gds,$(ECO_FINAL)_gds,$(PYTHON_EXE) flow/gds.py $< $@)

.PHONY: eco1
eco1: $(ECO_BUILD_DIR)/$(ECO_FINAL).gds

endif

# Function checks of the patched design: lock, design, bench, coverage and mutants
.PHONY: eco1-function
eco1-function: $(ECO_SRC)/.applied
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff_eco1_function

# Proof of the ECO netlist against the patched RTL, in the three steps of the base's
.PHONY: eco1-equiv
eco1-equiv:
	@$(MAKE) --no-print-directory equiv $(ECO_CHECK_SETTINGS)

# Proof that the new counter saturates, which no bench run can reach
.PHONY: eco1-saturation
eco1-saturation: $(ECO_SRC)/.applied
	@echo "== eco1 saturation: proof and cover of the event counter, in $(ECO_SRC)/tb/formal"
	cd $(ECO_SRC)/tb/formal && $(PIN_CORES) sby -f tm_event_counter.sby

# Every project check on the ECO database, and the saturation proof
.PHONY: eco1-checks
eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory $(BASE_BUILD_DIR)/2_1_floorplan.def || status=1; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS) || status=1; \
	if $(MAKE) --no-print-directory eco1-saturation > $(ECO_BUILD_DIR)/logs/eco1_saturation.log 2>&1; then \
	  echo "== eco1 saturation: pass"; else tail -n 20 $(ECO_BUILD_DIR)/logs/eco1_saturation.log; \
	  echo "== eco1 saturation: FAIL"; status=1; fi; \
	exit $$status

# Sign-off of the ECO database and its project checks
# ECO_SIGNOFF_FLAGS lets one of the two runs in make signoff record its figures alone.
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: eco1-signoff
eco1-signoff:
	@status=0; \
	$(PIN_CORES) signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# Hand-off views of the ECO database and their checks
ECO_VIEW_SETTINGS = BUILD_DIR=$(ECO_BUILD_DIR) VERILOG_FILES="$(ECO_VERILOG_FILES)" FINAL=$(ECO_FINAL)

.PHONY: eco1-views eco1-check-views
eco1-views:
	@$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

eco1-check-views:
	@$(MAKE) --no-print-directory check-views $(ECO_VIEW_SETTINGS)

# Picture of the ECO's cells on the layout, for the release record
# The picture needs the GUI, which ends with status 0 even on an error, so the log and the file are checked.
.PHONY: eco1-picture
eco1-picture:
	@test -s $(ECO_BUILD_DIR)/$(ECO_FINAL).def || { echo "eco1-picture: no $(ECO_BUILD_DIR)/$(ECO_FINAL).def"; exit 1; }
	@mkdir -p $(ECO_BUILD_DIR)/reports $(ECO_BUILD_DIR)/logs
	@rm -f $(ECO_BUILD_DIR)/reports/eco1_cells.png
	PICTURE_DEF=$(ECO_BUILD_DIR)/$(ECO_FINAL).def PICTURE_FILE=$(ECO_BUILD_DIR)/reports/eco1_cells.png \
	  PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen $(PIN_CORES) openroad -no_splash -gui -exit eco/eco1_picture.tcl \
	  > $(ECO_BUILD_DIR)/logs/eco1_picture.log 2>&1
	@if grep -q "ERROR" $(ECO_BUILD_DIR)/logs/eco1_picture.log || ! test -s $(ECO_BUILD_DIR)/reports/eco1_cells.png; then \
	  grep "ERROR" $(ECO_BUILD_DIR)/logs/eco1_picture.log; echo "== eco1 picture: not written"; exit 1; \
	fi
	@grep "^eco1_picture:" $(ECO_BUILD_DIR)/logs/eco1_picture.log | sed 's/^/   /'
