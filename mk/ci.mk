.PHONY: ci ci-lane-function ci-top-function ci-top-early

# each step logs to build/ci/STEP.log; the runner prints the pass and fail count
CI_STEPS := ci-lane-function ci-top-function status-handshake latency xcheck \
  lane-ci-place lane-early lane-abstract ci-top-early

ci:
	scripts/run_steps.sh $(CI_STEPS)

ci-lane-function:
	signoff run signoff/bse_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bse_lane.function

ci-top-function:
	signoff run signoff/bse_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bse_top.function

# CI synthesises the top against the views of the placed lane, since routing the lane takes
# longer than CI allows
ci-top-early:
	$(MAKE) top-early TOP_LANE_VIEWS=$(LANE_BUILD)/abstract TOP_BUILD=build/top_ci
