PATHS_BUILD := build/paths
SIGNOFF_LANE_DIR ?= build/signoff/bse_lane
SIGNOFF_TOP_DIR ?= build/signoff/bse_top
ECO_CHECK_DIR ?= build/top/reports/eco_check

# five worst setup and hold paths of the lane and the released top in each mode, as tables for
# the run records
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py --out $(PATHS_BUILD) --threads 2 $(SIGNOFF_LANE_DIR) $(RELEASE_SIGNOFF_DIR)

# The routed top's own ECO timing against its sign-off run, at the 20 worst endpoints of each
# check. Both stay on the routed top, because those ECO reports time that database alone.
.PHONY: top-eco-correlation
top-eco-correlation:
	python3 scripts/timing_correlation.py --signoff-dir $(SIGNOFF_TOP_DIR) --eco-dir $(ECO_CHECK_DIR)
