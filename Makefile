# The released top, which the project's own checks judge, and its sign-off run. They are
# written out as paths because rules in the files below name them as prerequisites, which
# make expands before mk/eco_status.mk sets STATUS_BUILD.
RELEASE_BUILD ?= build/top_eco_status
RELEASE_SIGNOFF_DIR ?= build/signoff/bse_top_eco_status
# the released top's additions to each mode's constraints
RELEASE_SDC_func :=
RELEASE_SDC_shift := constraints/bse_top_eco_status.shift.sdc

# each area keeps its own rules, and the cross-level ones come last
include mk/verif.mk mk/tests.mk mk/lane.mk mk/top.mk mk/ci.mk mk/signoff.mk mk/paths.mk mk/handoff.mk mk/antenna.mk mk/eco.mk mk/power.mk mk/eco_status.mk mk/status_review.mk
