# ---------------------------------------------------------------
# proofs.mk  Equivalence proofs of surviving mutants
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
