.PHONY: ci ci-lane-function ci-top-function ci-status-function ci-top-early

# each step logs to build/ci/STEP.log; the runner prints the pass and fail count
CI_STEPS := ci-lane-function ci-top-function ci-status-function status-handshake top-function-measure latency xcheck \
  lane-ci-place lane-early lane-abstract ci-top-early

ci:
	scripts/run_steps.sh $(CI_STEPS)

ci-lane-function:
	signoff run signoff/bse_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bse_lane.function

ci-top-function:
	signoff run signoff/bse_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bse_top.function

# the released top's RTL: the frozen RTL with the status handshake patch. Its coverage and
# mutants take longer than CI allows and run in make signoff.
ci-status-function: build/top_eco_status/rtl/done
	signoff run signoff/bse_top_eco_status.toml --only lock,design,bench -j 6 --out build/signoff/bse_top_eco_status.function

# CI synthesises the top against the views of the placed lane, since routing the lane takes
# longer than CI allows
ci-top-early:
	$(MAKE) top-early TOP_LANE_VIEWS=$(LANE_BUILD)/abstract TOP_BUILD=build/top_ci
