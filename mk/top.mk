TOP_BUILD := build/top
TOP_THREADS ?= 3
TOP_LANE_VIEWS ?= build/lane/abstract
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

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-early top-bus-plan top-image FORCE

# content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# stage reruns on new content and never on a new date alone.
define top_stamp
$(TOP_BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call top_stamp,synth,$(TOP_RTL) designs/bse_top.json flow/top/config.mk $(TOP_SDC) $(TOP_LANE_FILES)))
$(eval $(call top_stamp,floorplan,$(TOP_NETLIST) flow/top/floorplan.tcl flow/top/libraries.tcl $(TOP_SDC) $(TOP_LANE_FILES)))
$(eval $(call top_stamp,scan,$(TOP_BUILD)/2_floorplan.odb flow/top/scan.tcl))
$(eval $(call top_stamp,pdn,$(TOP_BUILD)/3_scan.odb flow/top/pdn.tcl))
$(eval $(call top_stamp,place,$(TOP_BUILD)/4_pdn.odb flow/top/place.tcl $(TOP_SDC)))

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

top-bus-plan: $(TOP_BUILD)/5_place.odb
	$(TOP_ENV) TOP_ODB=$(abspath $(TOP_BUILD)/5_place.odb) BUS_PLAN=$(abspath doc/bus_plan.rst) \
		$(TOP_OPENROAD) scripts/check_bus_plan.tcl

# picture of the placed top for runs/
top-image: $(TOP_BUILD)/5_place.odb
	$(TOP_ENV) $(TOP_OPENROAD) flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/image.log; exit 1)
	$(TOP_ENV) TOP_IMAGE=$(abspath runs/top_place.png) klayout -zz -r flow/top/image.py

top-early: $(TOP_EARLY_INPUT)
	signoff run signoff/bse_top.toml --early $(TOP_EARLY_INPUT)
