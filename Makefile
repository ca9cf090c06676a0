# The released top, which the project's own checks judge, and its sign-off run
RELEASE_BUILD ?= build/top
RELEASE_SIGNOFF_DIR ?= build/signoff/bse_top

# each area keeps its own rules, and the cross-level ones come last
include mk/verif.mk mk/tests.mk mk/lane.mk mk/top.mk mk/ci.mk mk/signoff.mk mk/paths.mk mk/handoff.mk mk/antenna.mk mk/power.mk mk/status_review.mk
