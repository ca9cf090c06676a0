TOP_BUILD := build/top
TOP_THREADS ?= 6
TOP_LANE_VIEWS ?= build/lane/views
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_NETLIST := $(TOP_ORFS)/results/ihp-sg13g2/bse_top/base/1_2_yosys.v
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/bse_top.json)
TOP_SDC := constraints/bse_top.func.sdc constraints/bse_top.shift.sdc constraints/bse_top.common.sdc
TOP_LANE_FILES := $(addprefix $(TOP_LANE_VIEWS)/,bse_lane.lef bse_lane_slow.lib bse_lane_typ.lib bse_lane_fast.lib)
TOP_EARLY_INPUT ?= $(TOP_NETLIST)

TOP_ENV := PLATFORM_DIR=$(TOP_PLATFORM) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) \
	TOP_SDC=$(abspath constraints/bse_top.func.sdc) TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	TOP_BUILD=$(abspath $(TOP_BUILD))
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -no_splash -exit

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts top-route top-eco top-final top-early top-bus-plan-routed top-bus-plan top-image FORCE

# content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# stage reruns on new content and never on a new date alone.
define top_stamp
$(TOP_BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Every stage after the floorplan times against the lane's Liberty views, whose delays can
# change while the abstract and the floorplan database stay the same.
$(eval $(call top_stamp,synth,$(TOP_RTL) designs/bse_top.json flow/top/config.mk flow/top/keep_modules.tcl $(TOP_SDC) $(TOP_LANE_FILES)))
$(eval $(call top_stamp,floorplan,$(TOP_NETLIST) flow/top/floorplan.tcl flow/top/libraries.tcl $(TOP_SDC) $(TOP_LANE_FILES)))
$(eval $(call top_stamp,scan,$(TOP_BUILD)/2_floorplan.odb flow/top/scan.tcl))
$(eval $(call top_stamp,pdn,$(TOP_BUILD)/3_scan.odb flow/top/pdn.tcl))
$(eval $(call top_stamp,place,$(TOP_BUILD)/4_pdn.odb flow/top/place.tcl flow/top/regions.tcl $(TOP_SDC) flow/top/libraries.tcl $(TOP_LANE_FILES)))
$(eval $(call top_stamp,route,$(TOP_BUILD)/6_1_cts.odb flow/top/route.tcl flow/top/antennas.tcl flow/common/antenna_margin.tcl flow/top/regions.tcl $(TOP_SDC) flow/top/libraries.tcl $(TOP_LANE_FILES)))
$(eval $(call top_stamp,eco,$(TOP_BUILD)/6_2_route.odb flow/top/eco.tcl flow/top/antennas.tcl flow/common/antenna_margin.tcl flow/common/port_registers.tcl flow/top/regions.tcl flow/common/extraction.tcl $(TOP_SDC) flow/top/libraries.tcl $(TOP_LANE_FILES)))
$(eval $(call top_stamp,final,$(TOP_BUILD)/6_3_eco.odb flow/top/final.tcl $(TOP_SDC) flow/top/libraries.tcl $(TOP_LANE_FILES)))
$(eval $(call top_stamp,cts,$(TOP_BUILD)/5_place.odb flow/top/cts.tcl flow/lane/clock_gates.tcl flow/common/port_registers.tcl flow/top/scan_chains.tcl flow/top/regions.tcl $(TOP_SDC) flow/top/libraries.tcl $(TOP_LANE_FILES) $(TOP_LANE_VIEWS)/bse_lane_slow_clock.txt))

# synthesis
# ORFS synthesises the top against the lane's Liberty view. Its own dates are ignored: the
# stamp decides, and the old netlist is cleared first.
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	rm -rf $(TOP_ORFS)/results/ihp-sg13g2/bse_top/base/1_* $(TOP_ORFS)/results/ihp-sg13g2/bse_top/base/clock_period.txt
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) \
		WORK_HOME=$(abspath $(TOP_ORFS)) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) NUM_CORES=$(TOP_THREADS) \
		$(abspath $(TOP_NETLIST))

top-synth: $(TOP_NETLIST)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/2_floorplan.log; exit 1)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# scan replacement comes before the grid, since it crashes on IHP once the grid is built
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/stamps/scan
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/scan.tcl > $(TOP_BUILD)/3_scan.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/3_scan.log; exit 1)

top-scan: $(TOP_BUILD)/3_scan.odb

$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/4_pdn.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/4_pdn.log; exit 1)

top-pdn: $(TOP_BUILD)/4_pdn.odb

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/stamps/place
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/5_place.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/5_place.log; exit 1)

top-place: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/stamps/cts
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_BUILD)/6_1_cts.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/6_1_cts.log; exit 1)
	@grep -E "^worst slack|^tns" $(TOP_BUILD)/6_1_cts.log | tail -3

top-cts: $(TOP_BUILD)/6_1_cts.odb

$(TOP_BUILD)/6_2_route.odb: $(TOP_BUILD)/stamps/route
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/route.tcl > $(TOP_BUILD)/6_2_route.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/6_2_route.log; exit 1)
	@grep -E "^worst slack|^tns|violations|diodes" $(TOP_BUILD)/6_2_route.log | tail -8

top-route: $(TOP_BUILD)/6_2_route.odb

# ECO
# Each round extracts its input as sign-off does, repairs, and then times the result one mode
# and one corner a session. The next round, up to three, starts from the last one's database only
# where that check still finds a miss. Two rounds left the Release 2.0 top at -0.038 ns of setup
# (Clock gating run): a hold buffer that the first round put on a sum-bus input lengthened its
# setup path, which only the second round's check showed.
TOP_ECO_CHECK := $(TOP_BUILD)/reports/eco_check
$(TOP_BUILD)/6_3_eco.odb: $(TOP_BUILD)/stamps/eco
	rm -rf $(TOP_ECO_CHECK)
	input=$(TOP_BUILD)/6_2_route.odb; \
	for round in 1 2 3; do \
	  $(TOP_ENV) TOP_ECO_STEP=extract TOP_ECO_INPUT=$$input $(TOP_OPENROAD) flow/top/eco.tcl \
	    > $(TOP_BUILD)/6_3_eco_extract_$$round.log 2>&1 || { tail -20 $(TOP_BUILD)/6_3_eco_extract_$$round.log; exit 1; }; \
	  $(TOP_ENV) TOP_ECO_STEP=repair TOP_ECO_INPUT=$$input TOP_ECO_OUTPUT=$(TOP_BUILD)/6_3_eco_$$round.odb \
	    $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/6_3_eco_$$round.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/6_3_eco_$$round.log; exit 1; }; \
	  grep -E "^eco" $(TOP_BUILD)/6_3_eco_$$round.log | sed "s/^/round $$round: /"; \
	  input=$(TOP_BUILD)/6_3_eco_$$round.odb; \
	  $(TOP_ENV) TOP_ECO_STEP=extract TOP_ECO_INPUT=$$input $(TOP_OPENROAD) flow/top/eco.tcl \
	    > $(TOP_BUILD)/6_3_eco_check_extract_$$round.log 2>&1 || { tail -20 $(TOP_BUILD)/6_3_eco_check_extract_$$round.log; exit 1; }; \
	  for mode in func shift; do for corner in slow typ fast; do \
	    $(TOP_ENV) TOP_ECO_STEP=check TOP_ECO_INPUT=$$input TOP_ECO_MODE=$$mode TOP_ECO_CORNER=$$corner \
	      openroad -threads 2 -no_init -no_splash -exit flow/top/eco.tcl > $(TOP_BUILD)/6_3_eco_check_$${mode}_$$corner.log 2>&1 & \
	  done; done; wait; \
	  missed=0; for mode in func shift; do for corner in slow typ fast; do \
	    line=$$(grep "^eco check $$mode $$corner:" $(TOP_BUILD)/6_3_eco_check_$${mode}_$$corner.log) \
	      || { tail -20 $(TOP_BUILD)/6_3_eco_check_$${mode}_$$corner.log; exit 1; }; \
	    echo "round $$round: $$line"; \
	    echo "$$line" | grep -q -e "-[0-9]" -e "electrical [1-9]" && missed=1; \
	  done; done; \
	  [ $$missed = 0 ] && break; \
	done; \
	cp $$input $@

top-eco: $(TOP_BUILD)/6_3_eco.odb

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/final
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/final.tcl > $(TOP_BUILD)/6_final.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/6_final.log; exit 1)

# GDS
# The technology file finds its LEFs relative to the DEF's folder, or the stream loses its vias
# with only a warning. The lanes' layout comes from the lane's views.
TOP_LANE_GDS ?= $(TOP_LANE_VIEWS)/bse_lane.gds

# the top's GDS from the DEF in folder $(1)
define top_stream
	mkdir -p $(1)/gds
	cp $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(1)/gds/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(1)/gds/klayout.lyt --reference-dir $(1) \
	  --lef-files $(1)/gds/klayout_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(TOP_LANE_VIEWS))/bse_lane.lef \
	  --map-files $(TOP_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' \
	  klayout -zz -rd design_name=bse_top -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_LANE_GDS)" \
	  -rd seal_file= -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/gds/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1 \
	  || (tail -20 $(1)/6_final_gds.log; rm -f $(1)/6_final.gds; exit 1)
	@if grep -q "ERROR\|Error" $(1)/6_final_gds.log; then grep "ERROR\|Error" $(1)/6_final_gds.log | head; rm -f $(1)/6_final.gds; exit 1; fi
endef

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_LANE_GDS)
	$(call top_stream,$(TOP_BUILD))

top-final: $(TOP_BUILD)/6_final.gds

top-bus-plan: $(TOP_BUILD)/5_place.odb
	$(TOP_ENV) TOP_ODB=$(abspath $(TOP_BUILD)/5_place.odb) BUS_PLAN=$(abspath doc/bus_plan.rst) \
		$(TOP_OPENROAD) scripts/check_bus_plan.tcl

# picture of the placed top for runs/
top-image: $(TOP_BUILD)/5_place.odb
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/image.log; exit 1)
	$(TOP_ENV) TOP_IMAGE=$(abspath runs/top_place.png) klayout -zz -r flow/top/image.py

top-early: $(TOP_EARLY_INPUT)
	signoff run signoff/bse_top.toml --early $(TOP_EARLY_INPUT) -D lane_views=$(TOP_LANE_VIEWS)

# flat timing across both levels
# Each level's netlist and parasitics come from its own sign-off run by default. A missing file
# fails the run.
FLAT_TOP_DIR ?= $(RELEASE_SIGNOFF_DIR)
FLAT_LANE_DIR ?= build/signoff/bse_lane
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/parasitics/CORNER.spef
FLAT_LANE_NETLIST ?= $(FLAT_LANE_DIR)/layout/final.v
FLAT_LANE_SPEF ?= $(FLAT_LANE_DIR)/parasitics/CORNER.spef
FLAT_OUT := $(TOP_BUILD)/flat_timing

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  PLATFORM_DIR=$(TOP_PLATFORM) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_REPORT=$(FLAT_OUT)/$${mode}_$$corner.rpt \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 \
	    || failed=1; \
	  grep -E "^(flat|FAIL|PASS)" $(FLAT_OUT)/$${mode}_$$corner.log || { echo "FAIL $$mode $$corner: no result"; failed=1; }; \
	done; done; exit $$failed

# TopMetal2 spacing of the released top's straps and rings
TM2_ODB ?= $(RELEASE_BUILD)/6_final.odb
.PHONY: tm2-spacing
tm2-spacing:
	TM2_ODB=$(abspath $(TM2_ODB)) openroad -no_init -no_splash -exit scripts/check_tm2_spacing.tcl

# the segments inside the lane are measured on the lane's own routed database
top-bus-plan-routed: $(RELEASE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.odb
	$(TOP_ENV) TOP_ODB=$(abspath $(RELEASE_BUILD)/6_final.odb) LANE_ODB=$(abspath $(LANE_BUILD)/6_final.odb) \
		BUS_PLAN=$(abspath doc/bus_plan.rst) BUS_PLAN_ROUTED=1 $(TOP_OPENROAD) scripts/check_bus_plan.tcl

# picture of the routed top for runs/
top-routed-picture: $(TOP_BUILD)/6_final.odb
	$(TOP_ENV) TOP_DEF=$(abspath $(TOP_BUILD)/6_final.def) TOP_IMAGE=$(abspath runs/top_routed.png) \
		klayout -zz -r flow/top/image.py
