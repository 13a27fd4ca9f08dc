# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Pin every tool to the cores of this build
PIN_CORES = taskset -c $(CORES)

# Versions enter the stamps, so that a new tool redoes its stages
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -n 1)
LAYOUT_TOOL_VERSION := $(shell $(LAYPNR) --version 2>/dev/null | head -n 1)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = $(PIN_CORES) $(GATESYN) $(SYNTH_SCRIPT)
export SYNTH_STAGES_DIR = $(BUILD_DIR)/1_synth_stages

# Layout stage: $(call LAYOUT_COMMAND,stage)
LAYOUT_COMMAND = $(PIN_CORES) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) flow/$(1).tcl

# Bench in the four-state simulator: files, top and plusargs are appended per run
SIM_COMMAND = $(POPPY) sim --threads 1 --seed 1

# Simulation for the check scripts: file list, top and seed are appended
CHECK_SIM_COMMAND = $(PIN_CORES) $(POPPY) sim --threads $(THREADS)

# Layout session for a check script: the script is appended
LAYOUT_SESSION = $(PIN_CORES) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_SCRIPT = $(LAYOUT_SESSION) $(1)

# Equivalence of a netlist with the RTL, in three proofs
# The checker refuses a path through a link and inputs in its own folder, so it
# runs in the physical folder with its inputs one level below. Scan outputs are
# taken off both sides and scan_en is held low. The control rule is off because
# of the two clocks, so glitches and clock crossings are left to other checks.
# The first proof takes the RTL to the synthesized netlist with free registers.
# The second pairs the synthesized registers with the layout's by name, which
# the layout keeps, and lets a clock gate have copies. The checker takes a
# copy only on its original's enable and test-enable nets, which the layout
# buffers, so the second proof reads the layout's netlist with each copy moved
# onto those nets, and the third proves that netlist equal to the layout's,
# register by register. Only all three passing prove the layout equal to the RTL.
EQUIV_DIR ?= $(CURDIR)/build/eqcheck
EQUIV_BUDGET_S ?= 600
EQUIV_OPTIONS = --top $(DESIGN) --remove-port scan_out --clocks clk ring_clk \
  --constant scan_en=0 --threads $(THREADS) --budget $(EQUIV_BUDGET_S) --libraries $(LIB_FILES)
EQUIV_PREPARE_COMMAND = $(PYTHON) tools/eqcheck/prepare.py --folder $(EQUIV_DIR)/synth \
  --netlist $(BUILD_DIR)/1_synth.v --stages $(SYNTH_STAGES_DIR) $(EQUIV_OPTIONS)
EQUIV_REFERENCE_COMMAND = $(PIN_CORES) $(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) \
  $(LIB_FILES:%=--lib %) --remove-port scan_out --threads $(THREADS) \
  --findings $(EQUIV_DIR)/synth/in/reference.findings -o $(EQUIV_DIR)/synth/in/reference.v $(VERILOG_FILES)
EQUIV_COMMAND = (cd -P $(EQUIV_DIR)/synth && $(PIN_CORES) $(EQCHECK) --config job.yaml)
EQUIV_GATES_PREPARE_COMMAND = $(PYTHON) tools/eqcheck/prepare.py --folder $(EQUIV_DIR)/gates \
  --golden $(BUILD_DIR)/1_synth.v --netlist $(NETLIST) --share-enables netlist --job layout_job.yaml $(EQUIV_OPTIONS)
EQUIV_GATES_COMMAND = (cd -P $(EQUIV_DIR)/gates && $(PIN_CORES) $(EQCHECK) --config job.yaml)
EQUIV_LAYOUT_PREPARE_COMMAND = $(PYTHON) tools/eqcheck/prepare.py --folder $(EQUIV_DIR)/layout \
  --golden $(NETLIST) --netlist $(NETLIST) --share-enables golden --job layout_job.yaml $(EQUIV_OPTIONS)
EQUIV_LAYOUT_COMMAND = (cd -P $(EQUIV_DIR)/layout && $(PIN_CORES) $(EQCHECK) --config job.yaml)
EQUIV_VERDICT = sed -n 's/^.*Verdict: /   /p'
