# ---------------------------------------------------------------
# lockstep.mk  Lockstep simulation of B0 against A1
# ---------------------------------------------------------------
# Included by the Makefile after tools/lockstep.mk. A1's and B0's RTL
# run side by side under the locked bench, and every top output is
# compared at every edge of both clocks. The runs and their plusargs
# are those of B0's design file, at the grade's clk_core period.

LOCKSTEP_DIR          = $(BUILD)/verify/lockstep
LOCKSTEP_NEGATIVE_DIR = $(BUILD)/verify/lockstep_negative
LOCKSTEP_JOBS        ?= 2
LOCKSTEP_CI_TESTS    ?= stalls reset_core reset_pix_queued
LOCKSTEP_FAULT       ?= b0/faults/stage_first_valid.patch
LOCKSTEP_FAULT_TEST  ?= reset_pix_queued

LOCKSTEP_FLAGS = --reference $(ECO_SRC) --candidate $(B0_SRC) --runs-from $(B0_SRC)/design.json \
                 --period-ns $(CORE_PERIOD_NS_$(GRADE)) --jobs $(LOCKSTEP_JOBS)

lockstep_grade = $(if $(IS_B0_GRADE),,$(error the lockstep check compares a B0 design with A1, so GRADE must be one of $(B0_GRADES)))

.PHONY: check-lockstep check-lockstep-ci check-lockstep-negative

# ---------------------------------------------------------------
# Every run of the bench
# ---------------------------------------------------------------
check-lockstep: b0-src
	$(lockstep_grade)
	@rm -rf $(LOCKSTEP_DIR)/all
	scripts/lockstep_check $(LOCKSTEP_FLAGS) --work $(LOCKSTEP_DIR)/all

# ---------------------------------------------------------------
# Short runs for CI
# ---------------------------------------------------------------
check-lockstep-ci: b0-src
	$(lockstep_grade)
	@rm -rf $(LOCKSTEP_DIR)/ci
	scripts/lockstep_check $(LOCKSTEP_FLAGS) --work $(LOCKSTEP_DIR)/ci $(addprefix --test ,$(LOCKSTEP_CI_TESTS))

# ---------------------------------------------------------------
# A planted fault in B0
# ---------------------------------------------------------------
# The fault's paths start at build/b0/src, so four levels are stripped.
# Only a mismatch reported by the lockstep passes: a failure of the
# bench alone, or a run that could not be checked, does not.
check-lockstep-negative: b0-src
	$(lockstep_grade)
	@rm -rf $(LOCKSTEP_NEGATIVE_DIR)
	@mkdir -p $(LOCKSTEP_NEGATIVE_DIR)
	cp -r $(B0_SRC) $(LOCKSTEP_NEGATIVE_DIR)/src
	patch -s -p4 --no-backup-if-mismatch -d $(LOCKSTEP_NEGATIVE_DIR)/src < $(LOCKSTEP_FAULT)
	@status=0; scripts/lockstep_check $(LOCKSTEP_FLAGS) --candidate $(LOCKSTEP_NEGATIVE_DIR)/src \
	    --work $(LOCKSTEP_NEGATIVE_DIR)/work --test $(LOCKSTEP_FAULT_TEST) \
	    > $(LOCKSTEP_NEGATIVE_DIR)/lockstep.log 2>&1 || status=$$?; \
	  cat $(LOCKSTEP_NEGATIVE_DIR)/lockstep.log; \
	  if [ $$status -ne 1 ]; then echo "negative: lockstep ended with status $$status on $(LOCKSTEP_FAULT), not 1"; exit 1; fi; \
	  grep -q 'LOCKSTEP MISMATCH' $(LOCKSTEP_NEGATIVE_DIR)/lockstep.log \
	    || { echo "negative: $(LOCKSTEP_FAULT) failed without a lockstep mismatch"; exit 1; }
	@echo "negative: the lockstep reported the mismatch of $(LOCKSTEP_FAULT)"
