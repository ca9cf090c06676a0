.PHONY: signoff top-clock-report top-scan-shift top-signoff lane-record top-record

# clock trees of the top at every corner and mode, one clock port at a time
TOP_CLOCK_DIR ?= $(TOP_BUILD)/clock
top-clock-report: $(TOP_BUILD)/6_final.odb
	mkdir -p $(TOP_CLOCK_DIR)
	for port in clk hclk; do for mode in func shift; do for corner in slow typ fast; do \
	  CLOCK_LEVEL=bse_top CLOCK_PORTS=$$port CLOCK_BLOCK_LIBS=$(TOP_LANE_VIEWS)/bse_lane_CORNER.lib \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$(TOP_BUILD)/6_final.odb CLOCK_REPORT_DIR=$(TOP_CLOCK_DIR) \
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
top-scan-shift: $(TOP_BUILD)/6_final.odb
	python3 scripts/scan_shift.py --top bse_top --netlist $(TOP_BUILD)/6_final.v --chains $(TOP_BUILD)/scan_chains.txt \
	  --block-netlist $(TOP_LANE_VIEWS)/bse_lane.v --block-chains $(LANE_BUILD)/scan_chains.txt \
	  --work $(TOP_BUILD)/scan_shift

top-signoff: top-final top-clock-report top-scan-shift
	signoff run signoff/bse_top.toml -j 6 --out build/signoff/bse_top

# Every level from its sources to GDS, the sign-off command on each, then the project's own
# checks across the levels. Each step runs even when an earlier one fails, and make fails at
# the end if any did.
SIGNOFF_STEPS := lane-signoff top-signoff top-check-floorplan flat-timing top-clock-hops worst-paths top-eco-correlation \
  tm2-spacing top-bus-plan-routed top-antenna-strict xcheck-netlist latency xcheck handoff handoff-readback

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

# hand-off views of the top, one session a corner, and both levels' views in one folder
top-views: $(TOP_BUILD)/views/done

$(TOP_BUILD)/views/done: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds flow/top/views.tcl flow/top/abstract.sdc \
  flow/common/antenna_lef.py flow/common/extraction.tcl
	mkdir -p $(TOP_BUILD)/views
	for corner in typ slow fast; do \
	  $(TOP_ENV) TOP_CORNER=$$corner $(TOP_OPENROAD) flow/top/views.tcl > $(TOP_BUILD)/views/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/views/$$corner.log; exit 1; }; \
	done
	python3 flow/common/antenna_lef.py $(TOP_BUILD)/views/bse_top.lef $(TOP_BUILD)/6_final.def \
	  $(TOP_BUILD)/views/bse_top_antenna.lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(TOP_LANE_VIEWS)/bse_lane.lef
	mv $(TOP_BUILD)/views/bse_top_antenna.lef $(TOP_BUILD)/views/bse_top.lef
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/views/bse_top.gds
	touch $@

HANDOFF := build/handoff
.PHONY: handoff top-views
handoff: lane-views top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(LANE_BUILD)/views/bse_lane.gds $(LANE_BUILD)/views/bse_lane.lef $(LANE_BUILD)/views/bse_lane.v $(HANDOFF)/
	cp $(TOP_BUILD)/views/bse_top.gds $(TOP_BUILD)/views/bse_top.lef $(TOP_BUILD)/views/bse_top.v $(HANDOFF)/
	for corner in slow typ fast; do \
	  cp $(LANE_BUILD)/views/bse_lane_$$corner.lib $(LANE_BUILD)/views/bse_lane_$$corner.spef $(HANDOFF)/; \
	  cp $(TOP_BUILD)/views/bse_top_$$corner.lib $(TOP_BUILD)/views/bse_top_$$corner.spef $(HANDOFF)/; \
	done
	for mode in func shift; do \
	  SDC_LEVEL=bse_lane SDC_MODE=$$mode SDC_ODB=$(LANE_BUILD)/6_final.odb SDC_SPEF=$(LANE_BUILD)/views/bse_lane_typ.spef \
	    SDC_OUTPUT=$(HANDOFF)/bse_lane.$$mode.sdc openroad -threads 2 -no_init -no_splash -exit scripts/write_mode_sdc.tcl \
	    > $(HANDOFF)/sdc_bse_lane_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/sdc_bse_lane_$$mode.log; exit 1; }; \
	  SDC_LEVEL=bse_top SDC_MODE=$$mode SDC_ODB=$(TOP_BUILD)/6_final.odb SDC_SPEF=$(TOP_BUILD)/views/bse_top_typ.spef \
	    SDC_LANE_VIEWS=$(TOP_LANE_VIEWS) SDC_OUTPUT=$(HANDOFF)/bse_top.$$mode.sdc \
	    openroad -threads 2 -no_init -no_splash -exit scripts/write_mode_sdc.tcl \
	    > $(HANDOFF)/sdc_bse_top_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/sdc_bse_top_$$mode.log; exit 1; }; \
	done
	rm -f $(HANDOFF)/sdc_*.log
	ls $(HANDOFF)

# the top's row, channels, regions and port sides
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_BUILD)/6_final.odb
	CHECK_STAGE=scan CHECK_ODB=$(TOP_BUILD)/3_scan.odb openroad -exit -no_init scripts/check_top_floorplan.tcl
	CHECK_STAGE=final CHECK_ODB=$(TOP_BUILD)/6_final.odb openroad -exit -no_init scripts/check_top_floorplan.tcl
