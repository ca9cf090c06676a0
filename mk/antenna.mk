ANTENNA_GDS ?= $(RELEASE_BUILD)/6_final.gds
ANTENNA_TOP ?= bse_top
ANTENNA_BLOCK ?= bse_lane
ANTENNA_OUT ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 1800
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: top-antenna-strict

# The kit's antenna deck, made stricter at run time, on the top's GDS in deep mode. The GDS is
# read as it stands: it is no prerequisite, so that this target never starts a top build.
top-antenna-strict:
	$(ANTENNA_PYTHON) scripts/check_antenna_strict.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
	  --block $(ANTENNA_BLOCK) --out $(ANTENNA_OUT) --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)
