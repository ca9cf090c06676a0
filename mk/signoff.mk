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
SIGNOFF_STEPS := lane-signoff top-signoff flat-timing tm2-spacing top-bus-plan-routed latency xcheck

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)
