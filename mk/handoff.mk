HANDOFF_DIR ?= build/handoff
READBACK_OUT ?= build/handoff_readback
READBACK_THREADS ?= 2
READBACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
READBACK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
READBACK_STEP := scripts/readback_step.sh
READBACK_ENV := PLATFORM_DIR=$(READBACK_PLATFORM) READBACK_VIEWS=$(HANDOFF_DIR) READBACK_WORK=$(READBACK_OUT)
READBACK_OPENROAD := openroad -threads $(READBACK_THREADS) -no_init -no_splash -exit
READBACK_STA := sta -threads $(READBACK_THREADS) -no_init -no_splash -exit

.PHONY: handoff-readback readback-link readback-timing readback-layout readback-ports

# the hand-off views as a chip reads them; every check runs, and any failure fails the target
handoff-readback:
	$(MAKE) -k --no-print-directory readback-link readback-timing readback-layout readback-ports

$(READBACK_OUT)/%_readback.v: $(HANDOFF_DIR)/%.v scripts/readback_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/readback_wrapper.py $< $* $@

READBACK_WRAPPERS := $(READBACK_OUT)/bse_top_readback.v $(READBACK_OUT)/bse_lane_readback.v

# LEF, Liberty and netlist linked in OpenROAD, each level alone and the lane inside the top
readback-link: $(READBACK_WRAPPERS)
	@failed=0; \
	for level in bse_top bse_lane; do \
	  $(READBACK_STEP) $(READBACK_OUT)/link_$$level.log env $(READBACK_ENV) READBACK_LEVEL=$$level READBACK_USE=wrapper \
	    $(READBACK_OPENROAD) scripts/readback_views.tcl || failed=1; \
	done; \
	$(READBACK_STEP) $(READBACK_OUT)/link_bse_lane_in_top.log env $(READBACK_ENV) READBACK_LEVEL=bse_lane READBACK_USE=top \
	  $(READBACK_OPENROAD) scripts/readback_views.tcl || failed=1; \
	exit $$failed

# each Liberty in its wrapper, and the lanes under the top's netlist, SPEF and SDC, at every corner
readback-timing: $(READBACK_WRAPPERS)
	@failed=0; \
	for corner in slow typ fast; do \
	  for level in bse_top bse_lane; do \
	    $(READBACK_STEP) $(READBACK_OUT)/timing_$${level}_$$corner.log env $(READBACK_ENV) READBACK_LEVEL=$$level \
	      READBACK_USE=wrapper READBACK_CORNER=$$corner $(READBACK_STA) scripts/readback_sta.tcl || failed=1; \
	  done; \
	  $(READBACK_STEP) $(READBACK_OUT)/timing_bse_lane_in_top_$$corner.log env $(READBACK_ENV) READBACK_LEVEL=bse_lane \
	    READBACK_USE=top READBACK_CORNER=$$corner $(READBACK_STA) scripts/readback_sta.tcl || failed=1; \
	done; \
	exit $$failed

# each GDS against its LEF, and the LEF's antenna data
readback-layout:
	@mkdir -p $(READBACK_OUT)
	@failed=0; \
	for level in bse_top bse_lane; do \
	  $(READBACK_STEP) $(READBACK_OUT)/layout_$$level.log $(READBACK_PYTHON) scripts/readback_gds.py \
	    --lef $(HANDOFF_DIR)/$$level.lef --gds $(HANDOFF_DIR)/$$level.gds --map $(READBACK_PLATFORM)/sg13g2.map || failed=1; \
	done; \
	exit $$failed

# The top's Liberty against flat timing of both levels' sign-off netlists and parasitics, port
# by port, at the slow and fast corners in functional mode, as written and with the 5% derate
# that the chip applies to it. The differences are recorded for the integration notes. The
# timing model carries no OCV and one arc an output, so they are not held to a tolerance, and
# only a missing, unread or mismatched table fails.
READBACK_FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF)

readback-ports: $(READBACK_OUT)/bse_top_readback.v
	@mkdir -p $(READBACK_OUT)/ports
	@failed=0; \
	for corner in slow fast; do \
	  $(READBACK_STEP) $(READBACK_OUT)/ports/flat_$$corner.log env $(READBACK_ENV) $(READBACK_FLAT_ENV) PDK_ROOT=$(PDK_ROOT) \
	    READBACK_SIDE=flat READBACK_CORNER=$$corner READBACK_OUTPUT=$(READBACK_OUT)/ports/flat_$$corner.tsv \
	    $(READBACK_STA) scripts/readback_ports.tcl || failed=1; \
	  $(READBACK_STEP) $(READBACK_OUT)/ports/liberty_$$corner.log env $(READBACK_ENV) PDK_ROOT=$(PDK_ROOT) \
	    READBACK_SIDE=liberty READBACK_CORNER=$$corner READBACK_OUTPUT=$(READBACK_OUT)/ports/liberty_$$corner.tsv \
	    $(READBACK_STA) scripts/readback_ports.tcl || failed=1; \
	  $(READBACK_STEP) $(READBACK_OUT)/ports/derated_$$corner.log env $(READBACK_ENV) PDK_ROOT=$(PDK_ROOT) READBACK_DERATE=1 \
	    READBACK_SIDE=liberty READBACK_CORNER=$$corner READBACK_OUTPUT=$(READBACK_OUT)/ports/derated_$$corner.tsv \
	    $(READBACK_STA) scripts/readback_ports.tcl || failed=1; \
	done; \
	python3 scripts/readback_compare.py --report-only --label "top Liberty as written against flat" \
	  --table $(READBACK_OUT)/ports/written.tsv \
	  $(foreach corner,slow fast,$(READBACK_OUT)/ports/liberty_$(corner).tsv $(READBACK_OUT)/ports/flat_$(corner).tsv) \
	  || failed=1; \
	python3 scripts/readback_compare.py --report-only --label "top Liberty with 5% derate against flat" \
	  --table $(READBACK_OUT)/ports/derated.tsv \
	  $(foreach corner,slow fast,$(READBACK_OUT)/ports/derated_$(corner).tsv $(READBACK_OUT)/ports/flat_$(corner).tsv) \
	  || failed=1; \
	exit $$failed
