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

# The top's early and late Liberty views against flat timing of both levels' sign-off netlists
# and parasitics with the 5% derate, port by port, at every corner in each mode. CORNER in the
# view names stands for slow, typ or fast. A port whose view is optimistic by more than the
# tolerance fails, as does a port timed on one side only. Each mode keeps its results in its own
# folder, and both modes run even when one fails.
READBACK_CORNERS := slow typ fast
READBACK_EARLY_LIB ?= $(HANDOFF_DIR)/bse_top_CORNER_early.lib
READBACK_LATE_LIB ?= $(HANDOFF_DIR)/bse_top_CORNER_late.lib
READBACK_SHIFT_EARLY_LIB ?= $(HANDOFF_DIR)/bse_top_shift_CORNER_early.lib
READBACK_SHIFT_LATE_LIB ?= $(HANDOFF_DIR)/bse_top_shift_CORNER_late.lib
READBACK_TOLERANCE ?= 0.010
READBACK_FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF)

READBACK_PORTS_func = $(READBACK_OUT)/ports
READBACK_PORTS_shift = $(READBACK_OUT)/ports_shift
READBACK_VIEWS_func = READBACK_EARLY_LIB=$(READBACK_EARLY_LIB) READBACK_LATE_LIB=$(READBACK_LATE_LIB)
READBACK_VIEWS_shift = READBACK_EARLY_LIB=$(READBACK_SHIFT_EARLY_LIB) READBACK_LATE_LIB=$(READBACK_SHIFT_LATE_LIB)
READBACK_LABEL_func := top Liberty against flat
READBACK_LABEL_shift := top shift Liberty against flat

.PHONY: readback-ports-func readback-ports-shift
readback-ports:
	@failed=0; \
	for mode in func shift; do \
	  $(MAKE) --no-print-directory readback-ports-$$mode || failed=1; \
	done; \
	exit $$failed

readback-ports-func readback-ports-shift: readback-ports-%: $(READBACK_OUT)/bse_top_readback.v
	@mkdir -p $(READBACK_PORTS_$*)
	@failed=0; \
	for corner in $(READBACK_CORNERS); do \
	  $(READBACK_STEP) $(READBACK_PORTS_$*)/flat_$$corner.log env $(READBACK_ENV) $(READBACK_FLAT_ENV) PDK_ROOT=$(PDK_ROOT) \
	    READBACK_SIDE=flat READBACK_MODE=$* READBACK_CORNER=$$corner READBACK_OUTPUT=$(READBACK_PORTS_$*)/flat_$$corner.tsv \
	    $(READBACK_STA) scripts/readback_ports.tcl || failed=1; \
	  $(READBACK_STEP) $(READBACK_PORTS_$*)/liberty_$$corner.log env $(READBACK_ENV) PDK_ROOT=$(PDK_ROOT) $(READBACK_VIEWS_$*) \
	    READBACK_SIDE=liberty READBACK_MODE=$* READBACK_CORNER=$$corner \
	    READBACK_OUTPUT=$(READBACK_PORTS_$*)/liberty_$$corner.tsv $(READBACK_STA) scripts/readback_ports.tcl || failed=1; \
	done; \
	python3 scripts/readback_compare.py --tolerance $(READBACK_TOLERANCE) --mode $* --label "$(READBACK_LABEL_$*)" \
	  --table $(READBACK_PORTS_$*)/views.tsv \
	  $(foreach corner,$(READBACK_CORNERS),$(READBACK_PORTS_$*)/liberty_$(corner).tsv $(READBACK_PORTS_$*)/flat_$(corner).tsv) \
	  || failed=1; \
	exit $$failed

# timing views of the top
# An early and a late Liberty view for each mode and corner, from flat timing of both levels with
# the sign-off derates, one sta session each. The func views keep the plain names, and the shift
# views carry the mode in their file and library names. Two sessions can run side by side
# (make -j2) within four threads.
TOP_TIMING_VIEWS ?= $(RELEASE_BUILD)/views
TIMING_VIEWS_THREADS ?= 2
TIMING_VIEWS_SCRIPTS := scripts/timing_views.tcl scripts/flat_design.tcl scripts/common.tcl
TIMING_VIEWS_STEM_func := bse_top
TIMING_VIEWS_STEM_shift := bse_top_shift

define timing_views_corner
$(TOP_TIMING_VIEWS)/$(TIMING_VIEWS_STEM_$(1))_$(2)_late.lib: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) \
  $(subst CORNER,$(3),$(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)) $(TIMING_VIEWS_SCRIPTS)
	@mkdir -p $$(@D)
	$(READBACK_STEP) $(TOP_TIMING_VIEWS)/timing_views_$(1)_$(2).log env PLATFORM_DIR=$(READBACK_PLATFORM) \
	  PDK_ROOT=$(PDK_ROOT) $(READBACK_FLAT_ENV) TIMING_VIEWS_MODE=$(1) TIMING_VIEWS_CORNER=$(2) \
	  TIMING_VIEWS_DIR=$(TOP_TIMING_VIEWS) sta -threads $(TIMING_VIEWS_THREADS) -no_init -no_splash -exit scripts/timing_views.tcl
endef
$(foreach mode,func shift,\
  $(eval $(call timing_views_corner,$(mode),slow,slow_1p08V_125C))\
  $(eval $(call timing_views_corner,$(mode),typ,typ_1p20V_25C))\
  $(eval $(call timing_views_corner,$(mode),fast,fast_1p32V_m40C)))

.PHONY: top-timing-views top-timing-views-func top-timing-views-shift
top-timing-views: top-timing-views-func top-timing-views-shift
top-timing-views-func: $(foreach corner,slow typ fast,$(TOP_TIMING_VIEWS)/$(TIMING_VIEWS_STEM_func)_$(corner)_late.lib)
top-timing-views-shift: $(foreach corner,slow typ fast,$(TOP_TIMING_VIEWS)/$(TIMING_VIEWS_STEM_shift)_$(corner)_late.lib)

# The hand-off LEFs against an earlier release's hand-off folder: size and every pin's shapes,
# and the obstructions, rectangle by rectangle. LEF_REFERENCE names that folder.
LEF_REFERENCE ?=
.PHONY: lef-compare
lef-compare:
	@test -n "$(LEF_REFERENCE)" || { echo "FAIL lef-compare: LEF_REFERENCE names no earlier hand-off folder"; exit 1; }
	@failed=0; \
	python3 scripts/compare_lef.py $(LEF_REFERENCE)/bse_lane.lef $(HANDOFF_DIR)/bse_lane.lef --macro bse_lane --obs || failed=1; \
	python3 scripts/compare_lef.py $(LEF_REFERENCE)/bse_top.lef $(HANDOFF_DIR)/bse_top.lef --macro bse_top --obs || failed=1; \
	exit $$failed
