# ---------------------------------------------------------------
# Makefile  Build, checks and hand-off views of rpu
# ---------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := synth

export DESIGN  := rpu
export THREADS ?= 8

# ---------------------------------------------------------------
# Grade
# ---------------------------------------------------------------
# GRADE selects the design: rpu, the released 943 ps block (default),
# or rpu-1150, the 870 ps grade in release 1.1's outline and pins.
# Each grade builds in its own folder and signs off under its own name.
# rpu-eco1 and rpu-1150-eco1 are the same two designs with the first
# change's output_stall bit, each laid out afresh from the change's
# patched copy of the sources. rpu-b0 is the next full-mask base of the 943 ps design (release 1.5),
# laid out afresh from its own patched copy of the sources, and
# rpu-b0-1150 the same copy at 870 ps (release 1.6).
export GRADE ?= rpu
BASE_GRADES  := rpu rpu-1150
ECO_GRADES   := rpu-eco1 rpu-1150-eco1
B0_GRADES    := rpu-b0 rpu-b0-1150
GRADES       := $(BASE_GRADES) $(ECO_GRADES) $(B0_GRADES)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not $(GRADE))
endif

BASE_GRADE_rpu           := rpu
BASE_GRADE_rpu-1150      := rpu-1150
BASE_GRADE_rpu-eco1      := rpu
BASE_GRADE_rpu-1150-eco1 := rpu-1150
BASE_GRADE_rpu-b0        := rpu
BASE_GRADE_rpu-b0-1150   := rpu-1150
export BASE_GRADE        := $(BASE_GRADE_$(GRADE))
IS_ECO_GRADE             := $(filter $(GRADE),$(ECO_GRADES))
IS_B0_GRADE              := $(filter $(GRADE),$(B0_GRADES))
PATCHED_BENCH            := $(IS_ECO_GRADE)$(IS_B0_GRADE)

# B0_STEP=N builds rpu-b0 with only its first N patches, in a folder of
# its own, to measure each power measure on its own layout.
B0_STEP ?=
ifneq ($(B0_STEP),)
ifeq ($(IS_B0_GRADE),)
$(error B0_STEP applies to the B0 designs only)
endif
endif
LEVEL := $(GRADE)$(if $(B0_STEP),-step$(B0_STEP))

# The constraints know the two bases; a changed design keeps its base's.
export RPU_GRADE := $(BASE_GRADE)
export BUILD     := build/$(LEVEL)

CORE_PERIOD_NS_rpu      := 0.943
CORE_PERIOD_NS_rpu-1150 := 0.870
CORE_PERIOD_PS_rpu      := 943
CORE_PERIOD_PS_rpu-1150 := 870
CORE_PERIOD_NS_$(GRADE) := $(CORE_PERIOD_NS_$(BASE_GRADE))
CORE_PERIOD_PS_$(GRADE) := $(CORE_PERIOD_PS_$(BASE_GRADE))

# ---------------------------------------------------------------
# Kit
# ---------------------------------------------------------------
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM     := asap7
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM

# corner_libs CORNER: standard-cell Liberty of one corner in LVT, RVT and SLVT
corner_libs = $(foreach vt,LVT RVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

export LIB_SLOW  := $(strip $(call corner_libs,SS))
export LIB_TYP   := $(strip $(call corner_libs,TT))
export LIB_FAST  := $(strip $(call corner_libs,FF))
export MACRO_LIB := $(LIB_DIR)/fakeram_256x128.lib
export TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
# design.json holds the one list of sources, in dependency order. A
# changed design reads the same list from the patched copy (eco/).
RTL_FILES_BASE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_SRC        := build/eco1/src
B0_SRC         := build/b0$(if $(B0_STEP),-step$(B0_STEP))/src
ifneq ($(IS_ECO_GRADE),)
export RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES_BASE))
else ifneq ($(IS_B0_GRADE),)
export RTL_FILES := $(addprefix $(B0_SRC)/,$(RTL_FILES_BASE))
else
export RTL_FILES := $(RTL_FILES_BASE)
endif
export SDC       := constraints/rpu.sdc

# One SDC serves both modes and reads the mode from RPU_MODE.
export SDC_SHIFT := $(SDC)

export SYNTH_NETLIST := $(BUILD)/1_synth/$(DESIGN).v
export NETLIST_SYNTH := $(SYNTH_NETLIST)

# The grade's design description is the released one with its own
# clk_core period, written at build time so that the two cannot part.
# A changed design's description is the patched copy's, with every path
# into the copy.
ifeq ($(GRADE),rpu)
DESIGN_JSON := design.json
else
DESIGN_JSON := $(BUILD)/design.json
endif

ifneq ($(IS_ECO_GRADE),)
SIGNOFF_CONFIG := signoff/$(DESIGN)-eco1.toml
SIGNOFF_RUN    := signoff run $(SIGNOFF_CONFIG) -D level=$(GRADE) -D base=$(BASE_GRADE) -D design_file=$(DESIGN_JSON)
DESIGN_SOURCE  := $(ECO_SRC)/design.json
COPY_PREFIX    := $(ECO_SRC)
else ifneq ($(IS_B0_GRADE),)
SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_RUN    := signoff run $(SIGNOFF_CONFIG) -D level=$(LEVEL) -D base=$(BASE_GRADE) -D design_file=$(DESIGN_JSON)
DESIGN_SOURCE  := $(B0_SRC)/design.json
COPY_PREFIX    := $(B0_SRC)
else
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_RUN    := signoff run $(SIGNOFF_CONFIG) -D level=$(GRADE) -D design_file=$(DESIGN_JSON)
DESIGN_SOURCE  := design.json
COPY_PREFIX    :=
endif

$(BUILD)/design.json: $(DESIGN_SOURCE)
	@mkdir -p $(@D)
	python3 scripts/design_copy.py $(DESIGN_SOURCE) $@ --period-ns $(CORE_PERIOD_NS_$(GRADE)) \
	    $(if $(COPY_PREFIX),--prefix $(COPY_PREFIX))


# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------
# $(call stamp,NAME,FILES) names $(BUILD)/stamps/NAME.sha256, which
# holds the SHA-256 of FILES and is rewritten only when that changes,
# so a stage that depends on it reruns on a change of content and not
# of a date. $(call stamp_at,FILE,FILES) puts it beside a copy that
# several designs share.
STAMPS := $(BUILD)/stamps

define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stamp: $(notdir $(1)) changed"; fi
stamp_defined_$(1) := 1
endef

stamp_at = $(if $(stamp_defined_$(1)),,$(eval $(call stamp_rule,$(1),$(2))))$(1)
stamp    = $(call stamp_at,$(STAMPS)/$(1).sha256,$(2))

.PHONY: FORCE
FORCE:

include tools/tools.mk

# ---------------------------------------------------------------
# Patched copy of the first change
# ---------------------------------------------------------------
# The change's RTL, bench and vectors are patches in eco/, applied to a
# copy of rtl/, tb/, tests/ and model/ that both changed designs read.
ECO_PATCHES     := $(sort $(wildcard eco/eco1_*.patch))
ECO_COPY_INPUTS := design.json $(shell find rtl tb tests model -name __pycache__ -prune -o -type f -print | sort)

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(call stamp_at,$(dir $(ECO_SRC))eco_src.sha256,$(ECO_COPY_INPUTS) $(ECO_PATCHES))
	rm -rf $(ECO_SRC).tmp
	mkdir -p $(ECO_SRC).tmp
	cp -r --parents $(ECO_COPY_INPUTS) $(ECO_SRC).tmp/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).tmp < $$patch; done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).tmp $(ECO_SRC)

$(addprefix $(ECO_SRC)/,$(RTL_FILES_BASE)): $(ECO_SRC)/design.json

# ---------------------------------------------------------------
# Patched copy of the B0 stepping
# ---------------------------------------------------------------
# B0 starts from the first change's patched copy and applies its
# own RTL patches in b0/. Its bench is that copy's patched bench, which
# reads its vectors from the change's copy, so B0's copy depends on it
# and its bench, vectors and model must equal the change's byte for
# byte. A B0 patch may touch the RTL and the design file's RTL list
# only.
B0_PATCHES_ALL := $(sort $(wildcard b0/b0_*.patch))
B0_PATCHES     := $(if $(B0_STEP),$(wordlist 1,$(B0_STEP),$(B0_PATCHES_ALL)),$(B0_PATCHES_ALL))

.PHONY: b0-src

b0-src: $(B0_SRC)/design.json

$(B0_SRC)/design.json: $(ECO_SRC)/design.json $(call stamp_at,$(dir $(B0_SRC))b0_src.sha256,$(ECO_COPY_INPUTS) $(ECO_PATCHES) $(B0_PATCHES) scripts/patch_scope.py)
	python3 scripts/patch_scope.py $(B0_PATCHES)
	rm -rf $(B0_SRC).tmp
	mkdir -p $(B0_SRC).tmp
	cp -r $(ECO_SRC)/. $(B0_SRC).tmp/
	for patch in $(B0_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(B0_SRC).tmp < $$patch; done
	for folder in tb tests model; do diff -r $(ECO_SRC)/$$folder $(B0_SRC).tmp/$$folder \
	    || { echo "b0-src: $$folder differs from the change's copy"; exit 1; }; done
	rm -rf $(B0_SRC)
	mv $(B0_SRC).tmp $(B0_SRC)

$(addprefix $(B0_SRC)/,$(RTL_FILES_BASE)): $(B0_SRC)/design.json

# The detailed route can leave a clock-trunk jog below M5 at a grid via
# stack, so every design takes B0's route stage, which routes each jog
# again and fails if one stays.
ROUTE_SCRIPT       := flow/b0/route.tcl
ROUTE_EXTRA        := flow/b0/trunk_jogs.tcl

# B0's clock-tree stage builds each SRAM's own gate into the tree,
# orders the scan chains by clock branch, and fails if a macro is
# clocked past its gate. The gates come with the first patch.
ifneq ($(IS_B0_GRADE),)
CTS_SCRIPT         := flow/b0/cts.tcl
CTS_EXTRA          := flow/b0/macro_gates.tcl flow/b0/branches.tcl flow/b0/restitch.tcl
ECO_SCRIPT         := flow/b0/eco.tcl
ECO_EXTRA_FILES    := flow/b0/trunk.tcl flow/b0/trunk_jogs.tcl

# Hold is repaired once more in each mode with the fast corner alone,
# and a last pass checks that no trunk wire lies below the trunk layers.
define ECO_EXTRA
$(call run_stage,7_eco_hold,$(ECO_SCRIPT),$@,$@,ECO_CORNERS=fast)
	$(call run_stage,7_eco_hold_shift,$(ECO_SCRIPT),$@,$@,ECO_CORNERS=fast RPU_MODE=shift)
	$(call run_stage,7_eco_trunk,flow/b0/trunk.tcl,$@,$@)
endef
export MACRO_GATES := $(if $(filter b0/b0_1_sram_gating.patch,$(B0_PATCHES)),required,none)

# Trunk wires below the trunk layers after the detailed route, after
# each round of the route stage's repair, in the saved route and final
# databases and after each pass of the ECO stage
.PHONY: trunk-jogs

trunk-jogs: eco
	for stage in 5_route 6_final; do \
	  STAGE_IN=$(BUILD)/$$stage/$(DESIGN).odb JOG_REPORT=$(BUILD)/reports/$$stage/trunk_jogs.txt \
	    $(PNR_RUN) flow/b0/jog_count.tcl > $(BUILD)/logs/trunk_jogs_$$stage.log 2>&1 \
	    || { tail -n 3 $(BUILD)/logs/trunk_jogs_$$stage.log; exit 1; }; \
	done
	{ sed -n 's/^trunk: \([0-9]*\) trunk wires .* after the detailed route$$/5_route_detailed \1/p' $(BUILD)/logs/5_route.log; \
	  sed -n 's/^trunk: round \([0-9]*\), \([0-9]*\) .*/5_route_round_\1 \2/p' $(BUILD)/logs/5_route.log; \
	  for stage in 5_route 6_final 7_eco 7_eco_shift 7_eco_hold 7_eco_hold_shift; do \
	    echo "$$stage $$(sed -n 's/^jogs //p' $(BUILD)/reports/$$stage/trunk_jogs.txt)"; \
	  done; \
	  sed -n 's/^trunk: \([0-9]*\) trunk wires below the trunk layers$$/7_eco_trunk \1/p' $(BUILD)/logs/7_eco_trunk.log; \
	} | awk '{ printf "%-18s %s\n", $$1, $$2 }' > $(BUILD)/reports/trunk_jogs.txt
	awk 'NF != 2 || $$2 !~ /^[0-9]+$$/ { print "trunk-jogs: unread line: " $$0; bad = 1 } END { exit bad }' $(BUILD)/reports/trunk_jogs.txt
	grep -q "^5_route_detailed " $(BUILD)/reports/trunk_jogs.txt && grep -q "^7_eco_trunk " $(BUILD)/reports/trunk_jogs.txt
	@cat $(BUILD)/reports/trunk_jogs.txt

# A placement whose repair judged the target out of reach and stopped
# early is not taken on to the clock tree.
PLACE_CHECK = python3 tools/place_converged.py $(BUILD)/logs/3_place.log $(BUILD)/reports/3_place/summary.rpt \
    --record $(BUILD)/reports/3_place/converged.txt || { rm -f $(STAGE_PLACE); exit 1; }
endif

# ---------------------------------------------------------------
# Lint and model
# ---------------------------------------------------------------
.PHONY: lint model bench bench-eco1 bench-b0

$(LINT_STUBS): scripts/liberty_stubs.py
	@mkdir -p $(@D)
	python3 scripts/liberty_stubs.py $@ ICGx1_ASAP7_75t_R,fakeram_256x128 \
	    $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIB)

lint: $(LINT_STUBS) $(RTL_FILES)
	$(LINT_RUN) $(RTL_FILES)
	verilator --lint-only --top-module $(DESIGN) $(LINT_STUBS) $(RTL_FILES)

model:
	python3 model/generate_cases.py

# A changed design's bench also runs the faults planted in the change.
comma        := ,
BENCH_CHECKS := lock,design,bench,coverage,mutants$(if $(IS_ECO_GRADE),$(comma)faults)

bench: $(DESIGN_JSON) $(if $(IS_ECO_GRADE),eco-src) $(if $(IS_B0_GRADE),b0-src)
	$(SIGNOFF_RUN) --only $(BENCH_CHECKS) --out build/signoff_bench/$(LEVEL)

bench-eco1:
	$(MAKE) --no-print-directory bench GRADE=rpu-eco1

bench-b0:
	$(MAKE) --no-print-directory bench GRADE=rpu-b0

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
.PHONY: synth

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth,design.json $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)
	rm -rf $(SYNTH_DIR).tmp
	mkdir -p $(SYNTH_DIR).tmp
	SYNTH_DIR=$(SYNTH_DIR).tmp $(SYNTH_RUN) > $(SYNTH_DIR).tmp/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR).tmp/synth.log; exit 1; }
	python3 scripts/cell_report.py $(SYNTH_DIR).tmp/$(DESIGN).v > $(SYNTH_DIR).tmp/vt.rpt
	cp $(SDC) $(SYNTH_DIR).tmp/$(DESIGN).sdc
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).tmp $(SYNTH_DIR)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/vt.rpt

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
# flow/flow.mk defines floorplan, place, cts, route, final, ci-place
# and check-floorplan on the stage folders $(BUILD)/2_floorplan to
# $(BUILD)/6_final, with the ECO stage $(BUILD)/7_eco last.
-include flow/flow.mk

# Scan shift, four-state reset and target checks beside sign-off
-include tools/verify.mk
-include tools/lockstep.mk
-include tools/proofs.mk
-include scripts/checks.mk
-include scripts/lockstep.mk
-include scripts/chip_trial.mk
-include scripts/power_modes.mk

# ---------------------------------------------------------------
# Equivalence and early sign-off
# ---------------------------------------------------------------
.PHONY: equiv early

EQUIV_NETLIST ?= $(BUILD)/3_place/$(DESIGN).v
EARLY_DATABASE  ?= $(BUILD)/3_place/$(DESIGN).def

equiv: $(SYNTH_NETLIST)
	test -f $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equiv

early: $(DESIGN_JSON)
	test -f $(EARLY_DATABASE)
	$(SIGNOFF_RUN) --early $(EARLY_DATABASE) --out build/signoff_early/$(LEVEL)

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------
# Each step runs in order and the first failure ends the run. A step
# written TARGET@GRADE runs for that design: the flow through global
# placement, its proof and early sign-off run for the newest base.
CI_FLOW_GRADE := rpu-b0
CI_STEPS      := lint bench bench-eco1 bench-b0 check-lockstep-ci@rpu-b0 \
                 $(addsuffix @$(CI_FLOW_GRADE),synth slvt check-pixel-reset check-pixel-reset-negative ci-place equiv early check-floorplan)

.PHONY: ci slvt

slvt: $(SYNTH_NETLIST)
	python3 scripts/cell_report.py --max-slvt-pct 28 $(SYNTH_NETLIST)

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    target=$${step%@*}; grade=$${step#$$target}; grade=$${grade#@}; \
	    if $(MAKE) --no-print-directory $$target $${grade:+GRADE=$$grade}; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "$$passed passed, 1 failed"; \
	        echo "ci: step $$step failed"; \
	        exit 1; \
	    fi; \
	done; \
	echo "$$passed passed, 0 failed"

# ---------------------------------------------------------------
# Sign-off and hand-off
# ---------------------------------------------------------------
.PHONY: signoff views clean versions

# The own checks run after a failed sign-off too, and the target fails
# if any of the three failed. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: eco synth $(DESIGN_JSON)
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory rule-report || status=1; \
	$(MAKE) --no-print-directory check-scripts || status=1; \
	exit $$status

HANDOFF := build/handoff/$(LEVEL)
STA     ?= sta

views: eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/7_eco/$(DESIGN).gds      $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/7_eco/$(DESIGN).lef      $(HANDOFF)/$(DESIGN).lef
	cp $(BUILD)/7_eco/$(DESIGN)_slow.lib $(HANDOFF)/$(DESIGN)_slow.lib
	cp $(BUILD)/7_eco/$(DESIGN)_fast.lib $(HANDOFF)/$(DESIGN)_fast.lib
	cp $(BUILD)/7_eco/$(DESIGN).v        $(HANDOFF)/$(DESIGN).v
	cp $(BUILD)/7_eco/$(DESIGN).spef     $(HANDOFF)/$(DESIGN).spef
	for mode in func shift; do \
	  HANDOFF_NETLIST=$(BUILD)/7_eco/$(DESIGN).v HANDOFF_SPEF=$(BUILD)/7_eco/$(DESIGN).spef \
	    RPU_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$(GRADE)_$$mode.sdc \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/handoff_sdc.tcl > $(BUILD)/logs/handoff_sdc_$$mode.log 2>&1 \
	    || { grep -E "handoff_sdc|Error" $(BUILD)/logs/handoff_sdc_$$mode.log | tail -5; exit 1; }; \
	  grep "handoff_sdc:" $(BUILD)/logs/handoff_sdc_$$mode.log; \
	done

# ---------------------------------------------------------------
# Hand-off SDC read back
# ---------------------------------------------------------------
# Each hand-off SDC is timed in a session with a bare environment, on
# sign-off's netlist and parasitics of the same layout and the kit's
# Liberty, one mode and corner a session, and compared with the slack
# that sign-off reported.  Needs make views and a sign-off run.
SDC_READBACK     := $(BUILD)/sdc_readback
SDC_READBACK_RUN ?= $(STA) -no_init -no_splash -exit -threads 2
SIGNOFF_OUT      ?= build/signoff/$(LEVEL)

.PHONY: sdc-readback sdc-readback-negative path-groups worst-paths tready-paths abstract-compare

sdc-readback: views
	test -f $(SIGNOFF_OUT)/report.json
	rm -rf $(SDC_READBACK)
	mkdir -p $(SDC_READBACK)
	for mode in func shift; do for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(LIB_SLOW)";; TT) libs="$(LIB_TYP)";; FF) libs="$(LIB_FAST)";; esac; \
	  env -i PATH="$$PATH" HOME=$(CURDIR)/$(SDC_READBACK) \
	    READBACK_LIBS="$$libs $(MACRO_LIB)" READBACK_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	    READBACK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef READBACK_SDC=$(HANDOFF)/$(GRADE)_$$mode.sdc \
	    READBACK_OUT=$(SDC_READBACK)/$$mode.$$corner.txt \
	    $(SDC_READBACK_RUN) scripts/sdc_readback.tcl > $(SDC_READBACK)/$$mode.$$corner.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h "sdc_readback:" $(SDC_READBACK)/*.log; exit 1; fi
	python3 scripts/sdc_compare.py $(SIGNOFF_OUT)/report.json $(SDC_READBACK) | tee $(SDC_READBACK)/compare.rpt

# Worst setup path of each path group that the run records follow, at
# SS in the functional mode, from the same inputs as the read-back
path-groups: views
	test -f $(SIGNOFF_OUT)/parasitics/SS.spef
	@mkdir -p $(SDC_READBACK)
	env -i PATH="$$PATH" HOME=$(CURDIR)/$(SDC_READBACK) \
	  READBACK_LIBS="$(LIB_SLOW) $(MACRO_LIB)" READBACK_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	  READBACK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef READBACK_SDC=$(HANDOFF)/$(GRADE)_func.sdc \
	  GROUPS_OUT=$(SDC_READBACK)/path_groups.rpt \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/path_groups.tcl > $(SDC_READBACK)/path_groups.log 2>&1 \
	  || { grep "path_groups:" $(SDC_READBACK)/path_groups.log; exit 1; }
	@cat $(SDC_READBACK)/path_groups.rpt

# The 20 worst setup endpoints at SS and the 10 worst hold endpoints at FF
# of each mode, from the same inputs as the read-back
WORST_SETUP ?= 20
WORST_HOLD  ?= 10

WORST_PATHS := $(BUILD)/worst_paths

worst-paths: views
	test -f $(SIGNOFF_OUT)/parasitics/SS.spef
	@mkdir -p $(WORST_PATHS)
	for mode in func shift; do for check in setup hold; do \
	  case $$check in setup) corner=SS; libs="$(LIB_SLOW)"; count=$(WORST_SETUP);; \
	                  hold) corner=FF; libs="$(LIB_FAST)"; count=$(WORST_HOLD);; esac; \
	  env -i PATH="$$PATH" HOME=$(CURDIR)/$(WORST_PATHS) \
	    READBACK_LIBS="$$libs $(MACRO_LIB)" READBACK_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	    READBACK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef READBACK_SDC=$(HANDOFF)/$(GRADE)_$$mode.sdc \
	    PATHS_CHECK=$$check PATHS_COUNT=$$count PATHS_OUT=$(WORST_PATHS)/worst_$${mode}_$$check.rpt \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/worst_paths.tcl \
	    > $(WORST_PATHS)/worst_$${mode}_$$check.log 2>&1 \
	    || { grep "worst_paths:" $(WORST_PATHS)/worst_$${mode}_$$check.log; exit 1; }; \
	done; done
	@head -n 6 $(WORST_PATHS)/worst_*.rpt

# Every path from m_axis_tready, setup at SS and hold at FF of each mode,
# from the same inputs as the read-back
TREADY_PATHS := $(BUILD)/tready_paths

tready-paths: views
	test -f $(SIGNOFF_OUT)/parasitics/SS.spef
	@mkdir -p $(TREADY_PATHS)
	for mode in func shift; do for check in setup hold; do \
	  case $$check in setup) corner=SS; libs="$(LIB_SLOW)";; hold) corner=FF; libs="$(LIB_FAST)";; esac; \
	  env -i PATH="$$PATH" HOME=$(CURDIR)/$(TREADY_PATHS) \
	    READBACK_LIBS="$$libs $(MACRO_LIB)" READBACK_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	    READBACK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef READBACK_SDC=$(HANDOFF)/$(GRADE)_$$mode.sdc \
	    PATHS_CHECK=$$check PATHS_COUNT=1000 PATHS_FROM=m_axis_tready \
	    PATHS_OUT=$(TREADY_PATHS)/tready_$${mode}_$$check.rpt \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/worst_paths.tcl \
	    > $(TREADY_PATHS)/tready_$${mode}_$$check.log 2>&1 \
	    || { grep "worst_paths:" $(TREADY_PATHS)/tready_$${mode}_$$check.log; exit 1; }; \
	done; done
	@head -n 4 $(TREADY_PATHS)/tready_*.rpt

# The SRAM read paths (setup at SS, from the macros' clock pins) and the
# hold of the SRAM inputs (at FF) in the functional mode, from the same
# inputs as the read-back
SRAM_PATHS := $(BUILD)/sram_paths
SRAM_PINS  := u_frame_store.u_sram_*.u_macro

.PHONY: sram-paths

sram-paths: views
	test -f $(SIGNOFF_OUT)/parasitics/SS.spef
	@mkdir -p $(SRAM_PATHS)
	for check in setup hold; do \
	  case $$check in setup) corner=SS; libs="$(LIB_SLOW)"; pins="PATHS_FROM_PINS=$(SRAM_PINS)/clk";; \
	                  hold) corner=FF; libs="$(LIB_FAST)"; pins="PATHS_TO_PINS=$(SRAM_PINS)/*_in*";; esac; \
	  env -i PATH="$$PATH" HOME=$(CURDIR)/$(SRAM_PATHS) $$pins \
	    READBACK_LIBS="$$libs $(MACRO_LIB)" READBACK_NETLIST=$(SIGNOFF_OUT)/layout/final.v \
	    READBACK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef READBACK_SDC=$(HANDOFF)/$(GRADE)_func.sdc \
	    PATHS_CHECK=$$check PATHS_COUNT=2000 PATHS_OUT=$(SRAM_PATHS)/sram_$$check.rpt \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/worst_paths.tcl \
	    > $(SRAM_PATHS)/sram_$$check.log 2>&1 \
	    || { grep "worst_paths:" $(SRAM_PATHS)/sram_$$check.log; exit 1; }; \
	done
	@head -n 4 $(SRAM_PATHS)/sram_*.rpt

# The comparison against a read-back whose functional setup slack at SS
# is moved by 5 ps, which no reference register explains.
sdc-readback-negative:
	test -f $(SDC_READBACK)/compare.rpt
	rm -rf $(SDC_READBACK)/negative
	mkdir -p $(SDC_READBACK)/negative
	cp $(SDC_READBACK)/*.txt $(SDC_READBACK)/*.rpt $(SDC_READBACK)/negative/
	awk '$$1 == "setup_ps" { $$2 = $$2 + 5 } { print }' $(SDC_READBACK)/func.SS.txt > $(SDC_READBACK)/negative/func.SS.txt
	status=0; python3 scripts/sdc_compare.py $(SIGNOFF_OUT)/report.json $(SDC_READBACK)/negative \
	  > $(SDC_READBACK)/negative/compare.log || status=$$?; test $$status -eq 1
	grep -q "^func   SS     setup .* unexplained" $(SDC_READBACK)/negative/compare.log
	@echo "sdc-readback-negative: the comparison failed on a moved slack"

# Each design's abstract against release 1.1's, byte for byte. The
# SHA-256 is that of the abstract that make eco writes at release 1.1's
# commit (2679893).
ABSTRACT_SHA256 := 7a59e3fd81731d33086cfba5de0642b269d6b89df0ddc5b684779c871cd41174

abstract-compare: eco
	test -f $(BUILD)/7_eco/$(DESIGN).lef
	echo "$(ABSTRACT_SHA256)  $(BUILD)/7_eco/$(DESIGN).lef" | sha256sum --check --strict
	@echo "abstract-compare: the $(GRADE) abstract equals release 1.1's"

# ---------------------------------------------------------------
# Hand-off records
# ---------------------------------------------------------------
# Read-back of the views (the LEF and Liberty as a macro in an empty
# top, the GDS against the LEF) and the workload power by group. Both
# are records of the hand-off, run outside CI.
READBACK := $(BUILD)/readback
POWER    := $(BUILD)/power

.PHONY: views-readback power-share power-run power-groups

views-readback: views
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	VIEWS_DIR=$(HANDOFF) READBACK_DIR=$(READBACK) READBACK_CORE_PERIOD_PS=$(CORE_PERIOD_PS_$(GRADE)) $(VIEWER) -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/views_readback.tcl > $(READBACK)/readback.log 2>&1 || { grep views_readback $(READBACK)/readback.log; exit 1; }
	$(or $(PYTHON_EXE),python3) scripts/views_readback.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(READBACK)/readback_gds.rpt
	@cat $(READBACK)/readback.rpt $(READBACK)/readback_gds.rpt

power-share: eco $(DESIGN_JSON) $(SYNTH_NETLIST)
	python3 scripts/power_share.py $(BUILD)/7_eco/$(DESIGN).v $(POWER) --design $(DESIGN_JSON)
	POWER_DEF=$(BUILD)/7_eco/$(DESIGN).def POWER_SPEF=$(BUILD)/7_eco/$(DESIGN).spef POWER_SAIF=$(POWER)/activity.saif \
	  POWER_SCOPE=rpu_tb/dut REPORT=$(POWER)/power_share.rpt \
	  $(VIEWER) -no_init -no_splash -exit -threads $(THREADS) scripts/power_share.tcl > $(POWER)/power.log 2>&1 \
	  || { tail -n 5 $(POWER)/power.log; exit 1; }
	@cat $(POWER)/power_share.rpt

# The sign-off command's power check alone, on the final layout, in a
# folder of its own, and its instance powers split by unit and kind
# beside another run's (POWER_COMPARE, a sign-off output folder).
POWER_RUN     ?= build/signoff_power/$(LEVEL)
POWER_COMPARE ?=

power-run: eco $(DESIGN_JSON)
	$(SIGNOFF_RUN) --only power --out $(POWER_RUN)

power-groups:
	test -f $(POWER_RUN)/report.json
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_groups.py $(POWER_RUN) $(if $(POWER_COMPARE),--compare $(POWER_COMPARE)) \
	    --output $(BUILD)/reports/power_groups.txt

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) $(HANDOFF) build/signoff/$(LEVEL) build/signoff_bench/$(LEVEL) build/signoff_early/$(LEVEL)
