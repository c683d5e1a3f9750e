# ---------------------------------------------------------------
# flow.mk  Physical stages of rpu, floorplan to hand-off views
# ---------------------------------------------------------------

FLOW_DIR  = flow
BLOCK_DIR = flow/$(DESIGN)
RULES     = $(BUILD)/rules/rules.tcl
TRACKS    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
FLOW_LIB  = $(addprefix $(FLOW_DIR)/lib/,load.tcl util.tcl floorplan.tcl pdn.tcl scan_swap.tcl spares.tcl spare_grid.tcl) $(BLOCK_DIR)/setup.tcl
VIEWER   ?= openroad
GDS_MERGE ?= klayout -zz

export FLOW_DIR BLOCK_DIR RULES TRACKS NETLIST_SYNTH
export DESIGN BUILD THREADS PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEF LIB_SLOW LIB_FAST LIB_TYP MACRO_LIB SDC SDC_SHIFT

STAGE_FLOORPLAN = $(BUILD)/2_floorplan/$(DESIGN).odb
STAGE_PLACE     = $(BUILD)/3_place/$(DESIGN).odb
STAGE_CTS       = $(BUILD)/4_cts/$(DESIGN).odb
STAGE_ROUTE     = $(BUILD)/5_route/$(DESIGN).odb
STAGE_FINAL     = $(BUILD)/6_final/$(DESIGN).odb

# Runs one stage: $(1) name, $(2) script, $(3) input, $(4) output,
# $(5) further environment.
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports/$(1) $(dir $(4))
	$(5) STAGE_IN=$(3) STAGE_OUT=$(4) REPORTS=$(BUILD)/reports/$(1) \
	  $(PNR_RUN) $(2) > $(BUILD)/logs/$(1).log 2>&1 || \
	  { grep -E "FLOW-ERROR|Error" $(BUILD)/logs/$(1).log | tail -5; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; }
endef

.PHONY: rules floorplan place cts route final eco ci-place check-floorplan rule-report handoff-rule-report pictures check-negative layout-picture

# ---------------------------------------------------------------
# Manufacturability rules
# ---------------------------------------------------------------
rules: $(RULES)

$(RULES): scripts/derive_rules.tcl $(TECH_LEF) $(TRACKS)
	@mkdir -p $(dir $@)
	tclsh scripts/derive_rules.tcl $@

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------
floorplan: $(STAGE_FLOORPLAN)
place: $(STAGE_PLACE)
cts: $(STAGE_CTS)
route: $(STAGE_ROUTE)
final: $(STAGE_FINAL)

$(STAGE_FLOORPLAN): $(call stamp,floorplan,$(NETLIST_SYNTH) $(SDC) $(FLOW_LIB) $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pins.txt) $(RULES)
	$(call run_stage,2_floorplan,$(FLOW_DIR)/lib/floorplan.tcl,$(NETLIST_SYNTH),$@)

# A design may hold its placement to a converged repair (PLACE_CHECK,
# a command run after the stage that fails and removes the result).
PLACE_CHECK ?=

$(STAGE_PLACE): $(STAGE_FLOORPLAN) $(call stamp,place,$(FLOW_DIR)/lib/place.tcl $(FLOW_DIR)/lib/scan_stitch.tcl)
	$(call run_stage,3_place,$(FLOW_DIR)/lib/place.tcl,$<,$@)
	$(PLACE_CHECK)

# A design may bring a clock-tree stage of its own (CTS_SCRIPT) with
# the files that it sources (CTS_EXTRA).
CTS_SCRIPT ?= $(FLOW_DIR)/lib/cts.tcl
CTS_EXTRA  ?=

$(STAGE_CTS): $(STAGE_PLACE) $(call stamp,cts,$(CTS_SCRIPT) $(FLOW_DIR)/lib/util.tcl $(BLOCK_DIR)/clock.tcl $(CTS_EXTRA))
	$(call run_stage,4_cts,$(CTS_SCRIPT),$<,$@)

# A design may bring a route stage of its own (ROUTE_SCRIPT) with the
# files that it sources (ROUTE_EXTRA).
ROUTE_SCRIPT ?= $(FLOW_DIR)/lib/route.tcl
ROUTE_EXTRA  ?=

$(STAGE_ROUTE): $(STAGE_CTS) $(call stamp,route,$(FLOW_DIR)/lib/route.tcl $(filter-out $(FLOW_DIR)/lib/route.tcl,$(ROUTE_SCRIPT)) $(ROUTE_EXTRA))
	$(call run_stage,5_route,$(ROUTE_SCRIPT),$<,$@)

$(STAGE_FINAL): $(STAGE_ROUTE) $(call stamp,final,$(FLOW_DIR)/lib/finish.tcl $(FLOW_DIR)/lib/timing_view.tcl $(FLOW_DIR)/lib/gds_merge.py)
	$(call run_stage,6_final,$(FLOW_DIR)/lib/finish.tcl,$<,$@)
	$(call run_stage,6_final_slow,$(FLOW_DIR)/lib/timing_view.tcl,$@,$@,VIEW_CORNER=slow)
	$(call run_stage,6_final_fast,$(FLOW_DIR)/lib/timing_view.tcl,$@,$@,VIEW_CORNER=fast)
	$(GDS_MERGE) -rd def_file=$(BUILD)/6_final/$(DESIGN).def -rd gds=$(BUILD)/6_final/$(DESIGN).gds \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	  -rd cells="$(wildcard $(PLATFORM_DIR)/gds/*.gds)" -r $(FLOW_DIR)/lib/gds_merge.py > $(BUILD)/logs/6_final_gds.log 2>&1

# ---------------------------------------------------------------
# ECO on the final database
# ---------------------------------------------------------------
STAGE_ECO = $(BUILD)/7_eco/$(DESIGN).odb

# A design may bring an ECO stage of its own (ECO_SCRIPT) and further
# passes of it (ECO_EXTRA, recipe lines).
ECO_SCRIPT ?= $(BLOCK_DIR)/eco.tcl
ECO_EXTRA  ?=
ECO_EXTRA_FILES ?=

eco: $(STAGE_ECO)

$(STAGE_ECO): $(STAGE_FINAL) $(call stamp,eco,$(ECO_SCRIPT) $(FLOW_DIR)/lib/abstract.tcl $(ECO_EXTRA_FILES))
	$(call run_stage,7_eco,$(ECO_SCRIPT),$<,$@)
	$(call run_stage,7_eco_shift,$(ECO_SCRIPT),$@,$@,RPU_MODE=shift)
	$(ECO_EXTRA)
	$(call run_stage,7_eco_slow,$(FLOW_DIR)/lib/timing_view.tcl,$@,$@,VIEW_CORNER=slow)
	$(call run_stage,7_eco_fast,$(FLOW_DIR)/lib/timing_view.tcl,$@,$@,VIEW_CORNER=fast)
	$(GDS_MERGE) -rd def_file=$(BUILD)/7_eco/$(DESIGN).def -rd gds=$(BUILD)/7_eco/$(DESIGN).gds \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" \
	  -rd cells="$(wildcard $(PLATFORM_DIR)/gds/*.gds)" -r $(FLOW_DIR)/lib/gds_merge.py > $(BUILD)/logs/7_eco_gds.log 2>&1
	$(call run_stage,7_eco_abstract,$(FLOW_DIR)/lib/abstract.tcl,$(BUILD)/7_eco/$(DESIGN).def,$(BUILD)/7_eco/$(DESIGN).lef)

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
ci-place: $(STAGE_PLACE) check-floorplan

check-floorplan:
	STAGE_DEF=$(BUILD)/2_floorplan/$(DESIGN).def $(PNR_RUN) scripts/check_floorplan.tcl
	STAGE_DEF=$(BUILD)/3_place/$(DESIGN).def $(PNR_RUN) scripts/check_floorplan.tcl

RULE_REPORT_DEF    ?= $(BUILD)/7_eco/$(DESIGN).def
RULE_REPORT_SOURCE ?= layout built from commit $(shell git rev-parse --short HEAD 2>/dev/null)

rule-report:
	@mkdir -p $(BUILD)/reports/7_eco
	STAGE_DEF=$(RULE_REPORT_DEF) REPORT=$(BUILD)/reports/7_eco/rule_report.rpt RULE_REPORT_SOURCE="$(RULE_REPORT_SOURCE)" \
	  $(PNR_RUN) scripts/rule_report.tcl

# The hand-off copy of the rule report
handoff-rule-report: rule-report
	cp $(BUILD)/reports/7_eco/rule_report.rpt doc/rule_report.txt

# ---------------------------------------------------------------
# Negative tests of the own checks
# ---------------------------------------------------------------
# Each check runs on a deliberately broken input and must fail with
# exit 1 (a miss), not 0 (pass) or 2 (could not check), naming the fault.
NEGATIVE = $(BUILD)/negative
RULE_DEF ?= $(lastword $(wildcard $(BUILD)/4_cts/$(DESIGN).def $(BUILD)/5_route/$(DESIGN).def $(BUILD)/6_final/$(DESIGN).def))

check-negative:
	@mkdir -p $(NEGATIVE)
	printf 'make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064\n' > $(NEGATIVE)/tracks_without_m7.tcl
	status=0; TRACKS=$(NEGATIVE)/tracks_without_m7.tcl tclsh scripts/derive_rules.tcl $(NEGATIVE)/rules.tcl \
	  > $(NEGATIVE)/derive_rules.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q "no track definition for M7" $(NEGATIVE)/derive_rules.log
	STAGE_DEF=$(BUILD)/3_place/$(DESIGN).def FAULTY_DEF=$(NEGATIVE)/floorplan_faults.def \
	  $(PNR_RUN) tests/negative/floorplan_faults.tcl > $(NEGATIVE)/floorplan_faults.log 2>&1
	status=0; STAGE_DEF=$(NEGATIVE)/floorplan_faults.def $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(NEGATIVE)/check_floorplan.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q "u_sram_b1.* is R180" $(NEGATIVE)/check_floorplan.log
	grep -q "pin m_axis_tdata.0. is not on the east edge" $(NEGATIVE)/check_floorplan.log
	grep -q "chain 3 starts at" $(NEGATIVE)/check_floorplan.log
	test -n "$(RULE_DEF)"
	STAGE_DEF=$(RULE_DEF) FAULTY_DEF=$(NEGATIVE)/rule_faults.def \
	  $(PNR_RUN) tests/negative/rule_faults.tcl > $(NEGATIVE)/rule_faults.log 2>&1
	status=0; STAGE_DEF=$(NEGATIVE)/rule_faults.def REPORT=$(NEGATIVE)/rule_report.rpt \
	  $(PNR_RUN) scripts/rule_report.tcl > $(NEGATIVE)/rule_report.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q "clk_core M2" $(NEGATIVE)/rule_report.rpt
	grep -q "VDD M6 .* on the track at" $(NEGATIVE)/rule_report.rpt
	grep -q "gaps 0.000" $(NEGATIVE)/rule_report.rpt
	@echo "check-negative: every check failed on its broken input"

# ---------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------
pictures:
	@mkdir -p $(BUILD)/pictures
	for def in $(wildcard $(BUILD)/*/$(DESIGN).def); do \
	  STAGE_DEF=$$def PICTURE=$(BUILD)/pictures/$$(basename $$(dirname $$def)).png \
	    QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > /dev/null || exit 1; \
	done
	STAGE_DEF=$(BUILD)/3_place/$(DESIGN).def PICTURE=$(BUILD)/pictures/3_place_density.png HEATMAP=placement \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > /dev/null
	STAGE_DEF=$(BUILD)/3_place/$(DESIGN).def PICTURE=$(BUILD)/pictures/3_place_congestion.png HEATMAP=routing \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > $(BUILD)/logs/congestion.log

# The README's picture, drawn from the ECO database and reduced in size
LAYOUT_PICTURE ?= runs/layout.png

layout-picture:
	@mkdir -p $(BUILD)/pictures
	STAGE_DEF=$(BUILD)/7_eco/$(DESIGN).def PICTURE=$(BUILD)/pictures/7_eco.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/picture.tcl > /dev/null
	convert $(BUILD)/pictures/7_eco.png -resize 700x -colors 64 $(LAYOUT_PICTURE)
