# Full sign-off of both levels

SIGNOFF_JOBS := 5

# Project checks that the sign-off command does not make
# flat-timing, rc-correlation and stage-margins are expected from mk/checks.mk. Until those
# targets exist, make stops on them, so a run without them never reads as passed.
SIGNOFF_CHECKS := scan-sim reset-xcheck flat-timing rc-correlation stage-margins

# Build both levels to GDS, partition first, then judge every level and run the project's checks
# Every step runs even after an earlier one fails, and the target fails if any of them did.
.PHONY: signoff
signoff: bank-final bank-views learner-final
	@failed=""; \
	echo "signoff: vtep_bank"; \
	signoff run signoff/vtep_bank.toml -j $(SIGNOFF_JOBS) || failed="$$failed vtep_bank"; \
	echo "signoff: vtep_learner"; \
	signoff run signoff/vtep_learner.toml -j $(SIGNOFF_JOBS) || failed="$$failed vtep_learner"; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: no step failed; the verdicts above say whether each level is signed off"
