# ---------------------------------------------------------------
# tools.mk  Tool names and command lines for the build
# ---------------------------------------------------------------
# Included by the Makefile ahead of flow/flow.mk.  Nothing outside
# tools/ names these programs or their options.

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.1
EQCHECK_WALL_S   ?= 900

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# tools/synth.tcl reads its inputs from these variables.
export SYNTH_DIR     = $(BUILD)/1_synth
export SYNTH_THREADS = $(THREADS)
export SYNTH_EFFORT
export SYNTH_LEAK_PRICE
export SIGNOFF_SDC_DIR = /opt/signoff

SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Stub declarations of the kit cells that the RTL instantiates, for lint
LINT_STUBS = $(BUILD)/lint/kit_cells.sv

LINT_RUN = $(SYNTH) lint --top $(DESIGN) --rules chip --portable \
               --ours $(LINT_STUBS) --empty-blackboxes --threads $(THREADS)

# ---------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------
# Usage: $(PNR_RUN) -log LOG SCRIPT.tcl
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# ---------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------
# Usage: $(SIM_RUN) -f FILES.f --top TOP --seed N
SIM_RUN = $(SIM) sim

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------
# Usage: $(EQUIV_RUN) NETLIST STAGES_DIR WORK_DIR
export EQCHECK_WALL_S
EQUIV_RUN = tools/eqcheck.sh

# ---------------------------------------------------------------
# Versions
# ---------------------------------------------------------------
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
