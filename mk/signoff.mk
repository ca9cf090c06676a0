.PHONY: signoff top-clock-report top-scan-shift top-signoff lane-record top-record

# clock trees of the final top at every corner and mode, one clock port at a time
TOP_CLOCK_DIR ?= $(RELEASE_BUILD)/clock
top-clock-report: $(RELEASE_BUILD)/6_final.odb
	mkdir -p $(TOP_CLOCK_DIR)
	for port in clk hclk; do for mode in func shift; do for corner in slow typ fast; do \
	  CLOCK_LEVEL=bse_top CLOCK_PORTS=$$port CLOCK_BLOCK_LIBS=$(TOP_LANE_VIEWS)/bse_lane_CORNER.lib \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$(RELEASE_BUILD)/6_final.odb CLOCK_REPORT_DIR=$(TOP_CLOCK_DIR) \
	    openroad -exit -threads 2 -no_init scripts/clock_report.tcl > $(TOP_CLOCK_DIR)/$${port}_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(TOP_CLOCK_DIR)/$${port}_$${mode}_$$corner.log; exit 1; }; \
	  grep "^clock" $(TOP_CLOCK_DIR)/$${port}_$${mode}_$$corner.log; \
	done; done; done

# insertion into every lane copy and skew at every bus hop and crossing, both levels flat,
# from the same netlists and parasitics as flat-timing
TOP_CLOCK_HOPS_DIR ?= $(TOP_BUILD)/clock_hops
.PHONY: top-clock-hops
top-clock-hops:
	mkdir -p $(TOP_CLOCK_HOPS_DIR)
	rm -f $(TOP_CLOCK_HOPS_DIR)/*.rows
	for mode in func shift; do for corner in slow typ fast; do \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=$(TOP_CLOCK_HOPS_DIR) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	    sta -no_init -no_splash -threads 2 -exit scripts/clock_hops.tcl > $(TOP_CLOCK_HOPS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(TOP_CLOCK_HOPS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep "^clock hops $$mode $$corner:" $(TOP_CLOCK_HOPS_DIR)/$${mode}_$$corner.log; \
	done; done
	cat $(TOP_CLOCK_HOPS_DIR)/insertion.rst $(TOP_CLOCK_HOPS_DIR)/hops.rst

# shift through the top's four chains and, through the lanes' netlists, all sixteen of theirs
TOP_SCAN_SHIFT_DIR ?= $(TOP_BUILD)/scan_shift
top-scan-shift: $(RELEASE_BUILD)/6_final.odb
	python3 scripts/scan_shift.py --top bse_top --netlist $(RELEASE_BUILD)/6_final.v --chains $(TOP_BUILD)/scan_chains.txt \
	  --block-netlist $(TOP_LANE_VIEWS)/bse_lane.v --block-chains $(LANE_BUILD)/scan_chains.txt \
	  --work $(TOP_SCAN_SHIFT_DIR)

top-signoff: top-final top-clock-report top-scan-shift
	@mkdir -p build/signoff
	signoff run signoff/bse_top.toml -j 8 --out build/signoff/bse_top > build/signoff/bse_top.log 2>&1; \
	status=$$?; tail -n 3 build/signoff/bse_top.log; exit $$status

# Every level from its sources to GDS, the sign-off command on each, then the project's own
# checks across the levels. Each step runs even when an earlier one fails, and make fails at
# the end if any did.
SIGNOFF_STEPS := lane-signoff top-signoff top-check-floorplan flat-timing lane-view-flat top-clock-hops worst-paths top-eco-correlation \
  tm2-spacing top-bus-plan-routed top-antenna-strict top-ir-end-fed top-ir-one-edge top-ir-end-fed-typical top-strap-meeting \
  xcheck-netlist latency xcheck power-idle \
  handoff handoff-readback

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

# hand-off views of the released top: SPEF one session a corner, LEF, netlist and GDS
TOP_VIEWS := $(RELEASE_BUILD)/views
top-views: $(TOP_VIEWS)/done

$(TOP_VIEWS)/done: $(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/6_final.gds flow/top/views.tcl flow/top/abstract.sdc \
  flow/common/antenna_lef.py flow/common/extraction.tcl
	mkdir -p $(TOP_VIEWS)
	for corner in typ slow fast; do \
	  $(TOP_ENV) TOP_BUILD=$(abspath $(RELEASE_BUILD)) TOP_CORNER=$$corner $(TOP_OPENROAD) flow/top/views.tcl \
	    > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done
	python3 flow/common/antenna_lef.py $(TOP_VIEWS)/bse_top.lef $(RELEASE_BUILD)/6_final.def \
	  $(TOP_VIEWS)/bse_top_antenna.lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(TOP_LANE_VIEWS)/bse_lane.lef
	mv $(TOP_VIEWS)/bse_top_antenna.lef $(TOP_VIEWS)/bse_top.lef
	cp $(RELEASE_BUILD)/6_final.gds $(TOP_VIEWS)/bse_top.gds
	touch $@

# both levels' views in one folder, the Liberty views with their supply pins
HANDOFF := build/handoff
.PHONY: handoff top-views
handoff: lane-views top-views
	$(MAKE) --no-print-directory -j 3 top-timing-views TIMING_VIEWS_THREADS=4
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(LANE_BUILD)/views/bse_lane.gds $(LANE_BUILD)/views/bse_lane.lef $(LANE_BUILD)/views/bse_lane.v $(HANDOFF)/
	cp $(TOP_VIEWS)/bse_top.gds $(TOP_VIEWS)/bse_top.lef $(TOP_VIEWS)/bse_top.v $(HANDOFF)/
	for corner in slow typ fast; do \
	  cp $(LANE_BUILD)/views/bse_lane_$$corner.spef $(TOP_VIEWS)/bse_top_$$corner.spef $(HANDOFF)/; \
	  python3 flow/common/liberty_supplies.py $(LANE_BUILD)/views/bse_lane_$$corner.lib $(HANDOFF)/bse_lane_$$corner.lib $$corner || exit 1; \
	  for view in $${corner}_early $${corner}_late shift_$${corner}_early shift_$${corner}_late; do \
	    python3 flow/common/liberty_supplies.py $(TOP_TIMING_VIEWS)/bse_top_$$view.lib $(HANDOFF)/bse_top_$$view.lib $$corner || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  SDC_LEVEL=bse_lane SDC_MODE=$$mode SDC_ODB=$(LANE_BUILD)/6_final.odb SDC_SPEF=$(LANE_BUILD)/views/bse_lane_typ.spef \
	    SDC_OUTPUT=$(HANDOFF)/bse_lane.$$mode.sdc openroad -threads 2 -no_init -no_splash -exit scripts/write_mode_sdc.tcl \
	    > $(HANDOFF)/sdc_bse_lane_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/sdc_bse_lane_$$mode.log; exit 1; }; \
	  SDC_LEVEL=bse_top SDC_MODE=$$mode SDC_ODB=$(RELEASE_BUILD)/6_final.odb SDC_SPEF=$(TOP_VIEWS)/bse_top_typ.spef \
	    SDC_LANE_VIEWS=$(TOP_LANE_VIEWS) SDC_OUTPUT=$(HANDOFF)/bse_top.$$mode.sdc \
	    openroad -threads 2 -no_init -no_splash -exit scripts/write_mode_sdc.tcl \
	    > $(HANDOFF)/sdc_bse_top_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/sdc_bse_top_$$mode.log; exit 1; }; \
	done
	rm -f $(HANDOFF)/sdc_*.log
	ls $(HANDOFF)

# the top's row, channels, regions and port sides
.PHONY: top-check-floorplan
top-check-floorplan: $(RELEASE_BUILD)/6_final.odb
	CHECK_STAGE=scan CHECK_ODB=$(TOP_BUILD)/3_scan.odb openroad -exit -no_init scripts/check_top_floorplan.tcl
	CHECK_STAGE=final CHECK_ODB=$(RELEASE_BUILD)/6_final.odb openroad -exit -no_init scripts/check_top_floorplan.tcl
