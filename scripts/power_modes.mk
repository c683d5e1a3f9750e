# ---------------------------------------------------------------
# power_modes.mk  Idle and scan shift power of the final layout
# ---------------------------------------------------------------
# Included by the Makefile after tools/tools.mk and flow/flow.mk. Each
# target reads the final layout in $(BUILD)/7_eco as it stands and
# builds nothing, so that a layout in progress is not restarted. Run
# make eco first.

POWER_MODES_THREADS := 2

include tools/power_modes.mk

POWER_MODES        = $(BUILD)/power_modes
POWER_NEGATIVE     = $(POWER_MODES)/negative
POWER_MODES_LAYOUT = $(BUILD)/7_eco
POWER_MODES_FILES  = $(addprefix $(POWER_MODES_LAYOUT)/$(DESIGN).,v def spef)
POWER_MACRO_MODEL  = tests/power/fakeram_256x128_random.sv
POWER_MODES_SEED  ?= 1

# Idle: both resets low for 200 ns, activity from 2 to 22 us.
# Shift: 2,000 cycles at 10 ns once every chain has been refilled.
POWER_IDLE_FLAGS  ?= --reset-ns 200 --from-ns 2000 --to-ns 22000
POWER_SHIFT_FLAGS ?= --shift-cycles 2000
POWER_PIX_PS      := 2500
POWER_SHIFT_PS    := 10000

.PHONY: power-modes power-modes-idle power-modes-shift power-modes-report power-modes-negative

# ---------------------------------------------------------------
# One mode
# ---------------------------------------------------------------
# power_timer FOLDER,CONSTRAINTS MODE,CLK_CORE PS,CLK_PIX PS,SPEF,SAIF:
# the timer's command, writing into FOLDER
power_timer = env -u SIGNOFF_MODE THREADS=$(POWER_MODES_THREADS) RPU_MODE=$(2) \
    POWER_CORE_PERIOD_PS=$(3) POWER_PIX_PERIOD_PS=$(4) \
    POWER_DEF=$(POWER_MODES_LAYOUT)/$(DESIGN).def POWER_SPEF=$(strip $(5)) POWER_SAIF=$(strip $(6)) POWER_SCOPE=power_modes_tb/dut \
    REPORT=$(1)/power_share.rpt POWER_SUMMARY=$(1)/power_mode.txt \
    $(POWER_MODES_TIMER) scripts/power_modes.tcl

# power_mode MODE,CONSTRAINTS MODE,CLK_CORE PS,CLK_PIX PS,FLAGS
define power_mode
	@for file in $(POWER_MODES_FILES); do \
	  test -f $$file || { echo "power_modes: cannot measure: $$file not found"; exit 2; }; done
	@mkdir -p $(POWER_MODES)/$(1)
	python3 scripts/power_modes.py activity $(1) $(POWER_MODES_LAYOUT)/$(DESIGN).v $(POWER_MODES)/$(1) \
	    --layout $(POWER_MODES_LAYOUT) --core-period-ps $(CORE_PERIOD_PS_$(GRADE)) --macro-model $(POWER_MACRO_MODEL) --seed $(POWER_MODES_SEED) $(5)
	$(call power_timer,$(POWER_MODES)/$(1),$(2),$(3),$(4),$(POWER_MODES_LAYOUT)/$(DESIGN).spef,$(POWER_MODES)/$(1)/activity.saif) \
	  > $(POWER_MODES)/$(1)/power.log 2>&1 \
	  || { grep -E "power_(share|modes):" $(POWER_MODES)/$(1)/power.log || tail -n 5 $(POWER_MODES)/$(1)/power.log; exit 2; }
	@grep -E "power_(share|modes):" $(POWER_MODES)/$(1)/power.log
endef

POWER_IDLE   = $(call power_mode,idle,func,$(CORE_PERIOD_PS_$(GRADE)),$(POWER_PIX_PS),$(POWER_IDLE_FLAGS))
POWER_SHIFT  = $(call power_mode,shift,shift,$(POWER_SHIFT_PS),$(POWER_SHIFT_PS),--shift-period-ps $(POWER_SHIFT_PS) $(POWER_SHIFT_FLAGS))
POWER_REPORT = python3 scripts/power_modes.py report $(LEVEL) $(POWER_MODES) --layout $(POWER_MODES_LAYOUT) \
                   --output $(POWER_MODES)/power_modes.rpt

power-modes-idle:
	$(POWER_IDLE)

power-modes-shift:
	$(POWER_SHIFT)

power-modes-report:
	$(POWER_REPORT)

# ---------------------------------------------------------------
# Both modes and their report
# ---------------------------------------------------------------
# The modes run one after the other, to keep to two threads.
power-modes:
	$(POWER_IDLE)
	$(POWER_SHIFT)
	$(POWER_REPORT)

# ---------------------------------------------------------------
# Each step against a bad input
# ---------------------------------------------------------------
# Every step must exit 2 for the reason named in its log: a layout
# folder without its files, a missing SPEF, an activity without toggles
# (checked as an activity and in the timer), a shift run with scan_en
# low and an unread line. The steps reuse the outputs of a power-modes
# run.
define power_expect_failure
	@echo "power-modes-negative: $(1)"
	@status=0; $(2) > $(POWER_NEGATIVE)/$(1).log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "power-modes-negative: $(1) ended with exit $$status, not 2"; \
	    tail -n 5 $(POWER_NEGATIVE)/$(1).log; exit 1; fi
	@grep -E -q '$(3)' $(POWER_NEGATIVE)/$(1).log || { echo "power-modes-negative: $(1) failed for another reason:"; \
	    tail -n 5 $(POWER_NEGATIVE)/$(1).log; exit 1; }
	@grep -E '$(3)' $(POWER_NEGATIVE)/$(1).log | head -n 3 | sed 's/^/    /'
endef

POWER_NO_TOGGLES = $(POWER_NEGATIVE)/no_toggles.saif

power-modes-negative:
	test -f $(POWER_MODES)/power_modes.rpt
	rm -rf $(POWER_NEGATIVE)
	mkdir -p $(POWER_NEGATIVE)/absent $(POWER_NEGATIVE)/report/idle $(POWER_NEGATIVE)/report/shift
	sed -E 's/\(TC [0-9]+\)/(TC 0)/' $(POWER_MODES)/idle/activity.saif > $(POWER_NO_TOGGLES)
	$(call power_expect_failure,layout_missing,$(MAKE) --no-print-directory power-modes-idle \
	    POWER_MODES_LAYOUT=$(POWER_NEGATIVE)/absent,cannot measure: .*absent/$(DESIGN).v not found)
	$(call power_expect_failure,spef_missing,$(call power_timer,$(POWER_NEGATIVE),func,$(CORE_PERIOD_PS_$(GRADE)),$(POWER_PIX_PS),\
	    $(POWER_NEGATIVE)/absent.spef,$(POWER_MODES)/idle/activity.saif),cannot report: cannot read .*absent.spef)
	$(call power_expect_failure,activity_no_toggles,python3 scripts/power_modes.py activity idle $(POWER_MODES_LAYOUT)/$(DESIGN).v \
	    $(POWER_NEGATIVE)/activity_no_toggles --layout $(POWER_MODES_LAYOUT) --core-period-ps $(CORE_PERIOD_PS_$(GRADE)) \
	    --macro-model $(POWER_MACRO_MODEL) --saif $(POWER_NO_TOGGLES),clk_core does not toggle in the window)
	$(call power_expect_failure,timer_no_toggles,$(call power_timer,$(POWER_NEGATIVE),func,$(CORE_PERIOD_PS_$(GRADE)),$(POWER_PIX_PS),\
	    $(POWER_MODES_LAYOUT)/$(DESIGN).spef,$(POWER_NO_TOGGLES)),cannot report: clk_core does not toggle in the activity)
	$(call power_expect_failure,scan_en_low,python3 scripts/power_modes.py activity shift $(POWER_MODES_LAYOUT)/$(DESIGN).v \
	    $(POWER_NEGATIVE)/scan_en_low --layout $(POWER_MODES_LAYOUT) --core-period-ps $(CORE_PERIOD_PS_$(GRADE)) --macro-model $(POWER_MACRO_MODEL) \
	    --shift-period-ps $(POWER_SHIFT_PS) --shift-cycles 200 --scan-en 0,[0-9]+ of [0-9]+ scan flops toggle under)
	for mode in idle shift; do cp $(POWER_MODES)/$$mode/{activity.txt,power_mode.txt,power_mode.json} $(POWER_NEGATIVE)/report/$$mode/; done
	sed -i 's/^annotated /annotation /' $(POWER_NEGATIVE)/report/shift/power_mode.txt
	$(call power_expect_failure,report_line,python3 scripts/power_modes.py report $(LEVEL) $(POWER_NEGATIVE)/report \
	    --layout $(POWER_MODES_LAYOUT) --output $(POWER_NEGATIVE)/report/power_modes.rpt,power_mode.txt line [0-9]+ is not read: annotation)
	@echo "power-modes-negative: every step failed on its bad input"
