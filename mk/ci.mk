# Continuous integration

CI_STEPS := ci/lock ci/model ci/hash ci/bank-unit ci/engine-unit ci/smoke ci/bench-learner ci/crossing ci/bench-bank ci/flow \
	ci/xcheck ci/scan ci/check-cases-sim

# Run every step, count the results, and fail if any step failed
.PHONY: ci
ci:
	bash .ci/steps.sh $(CI_STEPS)
