# ---------------------------------------------------------------
# checks.mk  Scan, reset and target checks beside sign-off
# ---------------------------------------------------------------
# Included by the Makefile after tools/tools.mk and tools/verify.mk.
# Each check depends on the netlists, sources and layout that it reads,
# so make builds them first. A report of the sign-off run (the bench
# log) is not rebuilt here, and a missing one fails the check.

VERIFY_DIR    = $(BUILD)/verify
SCAN_NETLIST ?= $(BUILD)/7_eco/$(DESIGN).v
BENCH_LOG    ?= build/signoff/$(LEVEL)/bench/run.test=workload,seed=1$(if $(PATCHED_BENCH),$(,)cases=cases).log
CHECK_SEED   ?= 1

.PHONY: check-scripts check-scan check-scan-placed check-reset check-reset-rtl check-reset-netlist \
        check-targets check-pins check-spares check-scripts-negative pin-table pin-list spare-table \
        check-macro-gates

check-scripts: check-scan check-reset check-pixel-reset-final check-targets check-pins check-spares $(if $(IS_B0_GRADE),check-macro-gates check-lockstep)

# ---------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------
check-scan: eco
	scripts/scan_shift_check $(SCAN_NETLIST) --work $(VERIFY_DIR)/scan --seed $(CHECK_SEED)

check-scan-placed: $(BUILD)/3_place/$(DESIGN).odb
	scripts/scan_shift_check $(BUILD)/3_place/$(DESIGN).v --work $(VERIFY_DIR)/scan_placed --seed $(CHECK_SEED)

# ---------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------
check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(RTL_FILES)
	scripts/reset_check --rtl $(RTL_FILES) --work $(VERIFY_DIR)/reset --seed $(CHECK_SEED)

check-reset-netlist: $(SYNTH_NETLIST)
	scripts/reset_check --netlist $(SYNTH_NETLIST) --work $(VERIFY_DIR)/reset --seed $(CHECK_SEED)

# ---------------------------------------------------------------
# Targets outside sign-off
# ---------------------------------------------------------------
TARGETS_FLAGS ?=

check-targets: eco $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/reports
	scripts/targets_check --bench-log $(BENCH_LOG) --work $(VERIFY_DIR)/targets $(TARGETS_FLAGS) \
	    | tee $(BUILD)/reports/targets.txt

# ---------------------------------------------------------------
# Pins against release 1.1's list
# ---------------------------------------------------------------
# Pin positions are part of the interface since release 1.1. The list
# is generated once from that release's final layout (make pin-list
# RELEASE_DEF=...), and both grades must match it.
PIN_LIST    = flow/rpu/pins.txt
RELEASE_DEF ?=

check-pins: eco
	$(PYTHON) scripts/pin_list.py compare $(PIN_LIST) $(BUILD)/7_eco/$(DESIGN).def

pin-list:
	test -n "$(RELEASE_DEF)"
	$(PYTHON) scripts/pin_list.py write $(RELEASE_DEF) $(PIN_LIST) \
	    --source "the final DEF of release 1.1 (commit 2679893)"

# ---------------------------------------------------------------
# Spare islands
# ---------------------------------------------------------------
# Every island holds its mix, every spare input is tied or on its
# allowed live net, no spare output drives a functional net, and every
# standard cell lies within reach of an island.
SPARE_DEF  ?= $(BUILD)/7_eco/$(DESIGN).def
SPARE_USED ?=

check-spares: eco
	@mkdir -p $(BUILD)/reports
	test -f $(SPARE_DEF)
	STAGE_DEF=$(SPARE_DEF) SPARE_USED=$(SPARE_USED) $(PNR_RUN) scripts/spare_check.tcl | tee $(BUILD)/reports/spares.txt

# The spare table of the integration notes, one file a design
spare-table: eco
	test -f $(SPARE_DEF)
	STAGE_DEF=$(SPARE_DEF) SPARE_TABLE=doc/spares_$(GRADE).rst SPARE_SOURCE="$(RULE_REPORT_SOURCE)" \
	  SPARE_DESIGN=$(GRADE) SPARE_USED=$(SPARE_USED) $(PNR_RUN) scripts/spare_table.tcl

# ---------------------------------------------------------------
# SRAM clock gates of B0
# ---------------------------------------------------------------
# Every macro is clocked through its own gate, with only buffers
# between gate and pin, and the gate hangs on the ungated tree.
MACRO_GATE_DEF ?= $(BUILD)/7_eco/$(DESIGN).def

check-macro-gates: eco
	test -f $(MACRO_GATE_DEF)
	STAGE_DEF=$(MACRO_GATE_DEF) $(PNR_RUN) scripts/macro_gate_check.tcl

# ---------------------------------------------------------------
# Pixel reset into the core domain
# ---------------------------------------------------------------
# The core domain runs on through a pixel reset, so its logic takes that
# reset only from a clk_core register behind the reset copy. Any netlist
# of the design can be checked (PIXEL_RESET_NETLIST=...), and sign-off's
# own checks read the final one.
PIXEL_RESET_NETLIST ?= $(SYNTH_NETLIST)
PIXEL_RESET_REPORT   = $(BUILD)/reports/pixel_reset_$(notdir $(patsubst %/,%,$(dir $(PIXEL_RESET_NETLIST)))).rpt
PIXEL_RESET_FAULT    = tests/negative/pixel_reset_mixed.v

.PHONY: check-pixel-reset check-pixel-reset-final check-pixel-reset-negative

check-pixel-reset: $(PIXEL_RESET_NETLIST)
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/pixel_reset_check.py $(PIXEL_RESET_NETLIST) | tee $(PIXEL_RESET_REPORT)

check-pixel-reset-final: eco
	$(MAKE) --no-print-directory check-pixel-reset PIXEL_RESET_NETLIST=$(BUILD)/7_eco/$(DESIGN).v

check-pixel-reset-negative: $(PIXEL_RESET_FAULT)
	@mkdir -p $(NEGATIVE_DIR)
	$(call expect_failure,pixel_reset,$(PYTHON) scripts/pixel_reset_check.py $(PIXEL_RESET_FAULT),VIOLATION +u_ingest\.frame_pending/D clk_core: D cone also holds port s_axis_tvalid$$)
	@echo "negative: the pixel reset check failed on its broken input"

# ---------------------------------------------------------------
# Pin table of the integration notes
# ---------------------------------------------------------------
# Regenerates doc/pin_table.rst from the final layout; fails on a port
# that is missing or off its edge.
PYTHON  ?= $(or $(PYTHON_EXE),python3)
PIN_DEF ?= $(BUILD)/7_eco/$(DESIGN).def

pin-table: eco
	test -f $(PIN_DEF)
	$(PYTHON) scripts/pin_table.py $(PIN_DEF) --output doc/pin_table.rst

# ---------------------------------------------------------------
# Each check against a known-bad input
# ---------------------------------------------------------------
# Every step must fail for the reason named in its log, or the target fails.
NEGATIVE_DIR = $(VERIFY_DIR)/negative
, := ,

define expect_failure
	@echo "negative: $(1)"
	@if $(2) > $(NEGATIVE_DIR)/$(1).log 2>&1; then \
	    echo "negative: $(1) passed a bad input"; exit 1; fi
	@grep -E -q '$(3)' $(NEGATIVE_DIR)/$(1).log || { echo "negative: $(1) failed for another reason:"; \
	    tail -n 5 $(NEGATIVE_DIR)/$(1).log; exit 1; }
	@grep -E '$(3)' $(NEGATIVE_DIR)/$(1).log | head -n 3 | sed 's/^/    /'
endef

check-scripts-negative: eco $(SYNTH_NETLIST)
	@rm -rf $(NEGATIVE_DIR)
	@mkdir -p $(NEGATIVE_DIR)
	tests/negative/faulty_netlist scan_cut $(SCAN_NETLIST) $(NEGATIVE_DIR)/scan_cut.v
	tests/negative/faulty_netlist gate_test $(SCAN_NETLIST) $(NEGATIVE_DIR)/gate_test.v
	tests/negative/faulty_netlist gate_closed $(SYNTH_NETLIST) $(NEGATIVE_DIR)/gate_closed.v
	$(call expect_failure,scan_cut,scripts/scan_shift_check $(NEGATIVE_DIR)/scan_cut.v \
	    --work $(NEGATIVE_DIR)/scan_cut,is tied to|lie on no chain)
	$(call expect_failure,gate_test,scripts/scan_shift_check $(NEGATIVE_DIR)/gate_test.v \
	    --work $(NEGATIVE_DIR)/gate_test,chain [0-9]+: length [0-9]+$(,) FAIL)
	$(call expect_failure,gate_closed,scripts/reset_check --netlist $(NEGATIVE_DIR)/gate_closed.v \
	    --work $(NEGATIVE_DIR)/gate_closed,RESET at .*(are|is) [01]*[xz])
	printf 'FIGURE frame_latency_cycles 541330\nFIGURE frame_latency_core_cycles 541318\nFIGURE frame_latency_core_cycles 541319\nFIGURE frame_latency_port_cycles 541330\nFIGURE frame_latency_port_cycles 541328\n' \
	    > $(NEGATIVE_DIR)/bench_workload.log
	$(call expect_failure,targets,scripts/targets_check --only latency --only skew \
	    --bench-log $(NEGATIVE_DIR)/bench_workload.log --spef $(NEGATIVE_DIR)/absent.spef \
	    --work $(NEGATIVE_DIR)/targets,frame_latency_core_identity.*FAIL)
	sed '/^ *- s_axis_tvalid + NET/,/FIXED/ s/FIXED ( [0-9-]* [0-9-]* )/FIXED ( 100000 12 )/' \
	    $(PIN_DEF) > $(NEGATIVE_DIR)/pin_edge.def
	$(call expect_failure,pin_edge,$(PYTHON) scripts/pin_table.py $(NEGATIVE_DIR)/pin_edge.def \
	    --output $(NEGATIVE_DIR)/pin_table.rst,port s_axis_tvalid touches south edge$(,) expected west)
	sed -E '/^ *- m_axis_tready \+ NET/,/(PLACED|FIXED)/ s/(PLACED|FIXED) \( ([0-9-]+) ([0-9-]+) \)/\1 ( \2 12 )/' \
	    $(BUILD)/7_eco/$(DESIGN).def > $(NEGATIVE_DIR)/pin_moved.def
	$(call expect_failure,pin_moved,$(PYTHON) scripts/pin_list.py compare $(PIN_LIST) $(NEGATIVE_DIR)/pin_moved.def,port m_axis_tready moved)
	for fault in removed floating moved; do \
	  STAGE_DEF=$(SPARE_DEF) FAULTY_DEF=$(NEGATIVE_DIR)/spare_$$fault.def SPARE_FAULT=$$fault \
	    $(PNR_RUN) tests/negative/spare_faults.tcl > $(NEGATIVE_DIR)/spare_faults_$$fault.log 2>&1 || exit 1; \
	done
	$(call expect_failure,spare_removed,env STAGE_DEF=$(NEGATIVE_DIR)/spare_removed.def $(PNR_RUN) scripts/spare_check.tcl,island g00 lacks 1 XOR2x2)
	$(call expect_failure,spare_floating,env STAGE_DEF=$(NEGATIVE_DIR)/spare_floating.def $(PNR_RUN) scripts/spare_check.tcl,input A of spare_g00_[0-9]+_nand2x1 is floating)
	$(call expect_failure,spare_moved,env STAGE_DEF=$(NEGATIVE_DIR)/spare_moved.def $(PNR_RUN) scripts/spare_check.tcl,lies [0-9.]+ um from the nearest island)
	STAGE_DEF=$(SPARE_DEF) FAULTY_DEF=$(NEGATIVE_DIR)/spare_unlisted.def \
	  $(PNR_RUN) tests/negative/spare_unlisted.tcl > $(NEGATIVE_DIR)/spare_unlisted_fault.log 2>&1
	$(call expect_failure,spare_unlisted,env STAGE_DEF=$(NEGATIVE_DIR)/spare_unlisted.def SPARE_USED=$(SPARE_USED) $(PNR_RUN) scripts/spare_check.tcl,input A of spare_g00_[0-9]+_nand2x1 is not tied in its island)
	$(MAKE) --no-print-directory check-pixel-reset-negative
ifneq ($(IS_B0_GRADE),)
	$(call expect_failure,patch_scope,python3 scripts/patch_scope.py b0/negative/bench.patch,touches tb/rpu_tb.sv)
	STAGE_DEF=$(BUILD)/4_cts/$(DESIGN).def FAULTY_DEF=$(NEGATIVE_DIR)/macro_past_gate.def \
	  $(PNR_RUN) b0/negative/macro_past_gate.tcl > $(NEGATIVE_DIR)/macro_past_gate_fault.log 2>&1
	$(call expect_failure,macro_past_gate,env STAGE_DEF=$(NEGATIVE_DIR)/macro_past_gate.def MACRO_GATES=required \
	    $(PNR_RUN) scripts/macro_gate_check.tcl,clock pin of u_frame_store.u_sram_a0.u_macro is reached past its gate)
	STAGE_IN=$(BUILD)/7_eco/$(DESIGN).odb FAULTY_ODB=$(NEGATIVE_DIR)/trunk_jog.odb \
	  $(PNR_RUN) b0/negative/trunk_jog.tcl > $(NEGATIVE_DIR)/trunk_jog_fault.log 2>&1
	$(call expect_failure,trunk_jog,env STAGE_IN=$(NEGATIVE_DIR)/trunk_jog.odb $(PNR_RUN) flow/b0/trunk.tcl,1 trunk wires below the trunk layers: clknet_0_clk_core on M4)
	$(MAKE) --no-print-directory check-lockstep-negative
endif
	@echo "negative: every check failed on its bad input"
