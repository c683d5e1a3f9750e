# ---------------------------------------------------------------
# proofs.mk  Equivalence proofs of surviving mutants and B0
# ---------------------------------------------------------------
# Included by the Makefile after tools/tools.mk, which exports
# LIB_SLOW and EQCHECK_WALL_S.

MUTANT_PROOFS    ?= 97 103
MUTANT_PROOF_RUN  = tools/mutant_proof.sh
MUTANT_PROOF_DIR  = $(BUILD)/mutant_proofs

.PHONY: mutant-proofs mutant-proof-control

mutant-proofs:
	for number in $(MUTANT_PROOFS); do \
	    $(MUTANT_PROOF_RUN) $$number $(MUTANT_PROOF_DIR)/$$number || exit 1; \
	done

# Each control must end as not equivalent (exit 1), never as no answer
MUTANT_PROOF_CONTROLS ?= 21-unsynced 97-visible

mutant-proof-control:
	for control in $(MUTANT_PROOF_CONTROLS); do \
	    status=0; $(MUTANT_PROOF_RUN) $$control $(MUTANT_PROOF_DIR)/$$control || status=$$?; \
	    test $$status -eq 1 || exit 1; \
	done

# ---------------------------------------------------------------
# B0 against A1
# ---------------------------------------------------------------
# One sequential proof of B0's RTL against A1's at the ports, with the
# clock gates as load enables. Exit 0: proved, 1: not equivalent,
# 2: no answer, 5: not set up. B0_EQUIV_CASE=control runs it on a B0
# copy with one wrong gate enable, which must end as not equivalent.
B0_EQUIV_RUN     = tools/b0_equiv.sh
B0_EQUIV_CASE   ?=
B0_EQUIV_DIR    ?= $(dir $(B0_SRC))equiv$(if $(B0_EQUIV_CASE),-$(B0_EQUIV_CASE))
B0_EQUIV_WALL_S ?= 1500

.PHONY: b0-equiv

b0-equiv:
	$(MAKE) --no-print-directory b0-src GRADE=rpu-b0
	A1_SOURCE=$(ECO_SRC) B0_SOURCE=$(B0_SRC) EQCHECK_WALL_S=$(B0_EQUIV_WALL_S) \
	    $(B0_EQUIV_RUN) $(B0_EQUIV_DIR) $(B0_EQUIV_CASE)
