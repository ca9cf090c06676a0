.PHONY: signoff top-clock-report top-scan-shift top-signoff lane-record top-record

# clock trees of the top at every corner and mode, one clock port at a time
top-clock-report: $(TOP_BUILD)/6_final.odb
	mkdir -p $(TOP_BUILD)/clock
	for port in clk hclk; do for mode in func shift; do for corner in slow typ fast; do \
	  CLOCK_LEVEL=bse_top CLOCK_PORTS=$$port CLOCK_BLOCK_LIBS=$(TOP_LANE_VIEWS)/bse_lane_CORNER.lib \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$(TOP_BUILD)/6_final.odb CLOCK_REPORT_DIR=$(TOP_BUILD)/clock \
	    openroad -exit -threads 2 -no_init scripts/clock_report.tcl > $(TOP_BUILD)/clock/$${port}_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/clock/$${port}_$${mode}_$$corner.log; exit 1; }; \
	  grep "^clock" $(TOP_BUILD)/clock/$${port}_$${mode}_$$corner.log; \
	done; done; done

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
SIGNOFF_STEPS := lane-signoff top-signoff top-check-floorplan flat-timing tm2-spacing top-bus-plan-routed xcheck-netlist latency xcheck handoff

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

# hand-off views of the top, one session a corner, and both levels' views in one folder
top-views: $(TOP_BUILD)/views/done

$(TOP_BUILD)/views/done: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds flow/top/views.tcl flow/top/abstract.sdc
	mkdir -p $(TOP_BUILD)/views
	for corner in typ slow fast; do \
	  $(TOP_ENV) TOP_CORNER=$$corner $(TOP_OPENROAD) flow/top/views.tcl > $(TOP_BUILD)/views/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/views/$$corner.log; exit 1; }; \
	done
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
	cp constraints/bse_top.common.sdc constraints/bse_top.func.sdc constraints/bse_top.shift.sdc \
	  constraints/bse_lane.func.sdc constraints/bse_lane.shift.sdc $(HANDOFF)/
	ls $(HANDOFF)

# the top's row, channels, regions and port sides
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_BUILD)/6_final.odb
	CHECK_STAGE=scan CHECK_ODB=$(TOP_BUILD)/3_scan.odb openroad -exit -no_init scripts/check_top_floorplan.tcl
	CHECK_STAGE=final CHECK_ODB=$(TOP_BUILD)/6_final.odb openroad -exit -no_init scripts/check_top_floorplan.tcl
