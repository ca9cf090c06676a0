LANE_BUILD := build/lane
LANE_ORFS := $(LANE_BUILD)/orfs
LANE_SYNTH_ODB := $(LANE_ORFS)/results/ihp-sg13g2/bse_lane/base/1_synth.odb
LANE_COUNT_ODB := $(LANE_ORFS)/results/ihp-sg13g2/bse_lane/count4/1_synth.odb
LANE_CONFIG := flow/lane/config.mk
LANE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/bse_lane.json)
LANE_SETTINGS := $(shell sed -n 's/^export \(LANE_[A-Z_]*\) = \(.*\)/\1=\2/p' $(LANE_CONFIG))
LANE_OPENROAD := env $(LANE_SETTINGS) LANE_BUILD=$(LANE_BUILD) openroad -exit -threads 4 -no_init
LANE_ORFS_MAKE := env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) \
  WORK_HOME=$(CURDIR)/$(LANE_ORFS) NUM_CORES=4
# the shared scripts that the stages up to the final database source
LANE_COMMON := $(addprefix flow/common/,checks.tcl clock_fanout.tcl libraries.tcl stage.tcl timing_setup.tcl write_def.tcl)

# Stages rerun when the content of their inputs changes. Each hash file is rewritten
# only when the hash differs, so its date moves only then.
define lane_hash
	@mkdir -p $(LANE_BUILD)/hash
	@set -o pipefail; cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-ci-place lane-abstract lane-picture \
  lane-pattern-count lane-check-floorplan lane-early lane-force

lane-force:

$(LANE_BUILD)/hash/synth: lane-force
	$(call lane_hash,$(LANE_RTL) $(LANE_CONFIG) constraints/bse_lane.func.sdc)

$(LANE_SYNTH_ODB): $(LANE_BUILD)/hash/synth
	$(LANE_ORFS_MAKE) clean_synth
	$(LANE_ORFS_MAKE) synth
	touch $@

lane-synth: $(LANE_SYNTH_ODB)
	$(LANE_OPENROAD) flow/lane/count_cells.tcl

# the parameter is overridden for this count only
lane-pattern-count: lane-synth
	$(LANE_ORFS_MAKE) FLOW_VARIANT=count4 VERILOG_TOP_PARAMS="PATTERNS_PER_CYCLE 4" clean_synth synth
	LANE_SYNTH_ODB=$(LANE_COUNT_ODB) $(LANE_OPENROAD) flow/lane/count_cells.tcl

$(LANE_BUILD)/hash/floorplan: $(LANE_SYNTH_ODB) lane-force
	$(call lane_hash,$(LANE_SYNTH_ODB) flow/lane/floorplan.tcl $(LANE_COMMON) $(LANE_CONFIG))

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/hash/floorplan
	$(LANE_OPENROAD) flow/lane/floorplan.tcl > $(LANE_BUILD)/2_floorplan.log 2>&1 || (tail -20 $(LANE_BUILD)/2_floorplan.log; exit 1)

lane-floorplan: $(LANE_BUILD)/2_floorplan.odb

# scan replacement comes before the grid, because scan_replace crashes on IHP once it exists
$(LANE_BUILD)/hash/scan: $(LANE_BUILD)/2_floorplan.odb lane-force
	$(call lane_hash,$(LANE_BUILD)/2_floorplan.odb flow/lane/scan.tcl $(LANE_COMMON) constraints/bse_lane.func.sdc)

$(LANE_BUILD)/3_scan.odb: $(LANE_BUILD)/hash/scan
	$(LANE_OPENROAD) flow/lane/scan.tcl > $(LANE_BUILD)/3_scan.log 2>&1 || (tail -20 $(LANE_BUILD)/3_scan.log; exit 1)

lane-scan: $(LANE_BUILD)/3_scan.odb

$(LANE_BUILD)/hash/pdn: $(LANE_BUILD)/3_scan.odb lane-force
	$(call lane_hash,$(LANE_BUILD)/3_scan.odb $(LANE_BUILD)/bus_bands.tcl flow/lane/pdn.tcl $(LANE_COMMON))

$(LANE_BUILD)/4_pdn.odb: $(LANE_BUILD)/hash/pdn
	$(LANE_OPENROAD) flow/lane/pdn.tcl > $(LANE_BUILD)/4_pdn.log 2>&1 || (tail -20 $(LANE_BUILD)/4_pdn.log; exit 1)

lane-pdn: $(LANE_BUILD)/4_pdn.odb

$(LANE_BUILD)/hash/global_place: $(LANE_BUILD)/4_pdn.odb lane-force
	$(call lane_hash,$(LANE_BUILD)/4_pdn.odb flow/lane/global_place.tcl flow/lane/capture_place.tcl flow/lane/bus_place.tcl $(LANE_COMMON) $(LANE_CONFIG) constraints/bse_lane.func.sdc)

$(LANE_BUILD)/5_1_global_place.odb: $(LANE_BUILD)/hash/global_place
	$(LANE_OPENROAD) flow/lane/global_place.tcl > $(LANE_BUILD)/5_1_global_place.log 2>&1 || (tail -20 $(LANE_BUILD)/5_1_global_place.log; exit 1)
	@tail -2 $(LANE_BUILD)/5_1_global_place.log

$(LANE_BUILD)/hash/detail_place: $(LANE_BUILD)/5_1_global_place.odb lane-force
	$(call lane_hash,$(LANE_BUILD)/5_1_global_place.odb flow/lane/detail_place.tcl $(LANE_COMMON) constraints/bse_lane.func.sdc)

$(LANE_BUILD)/5_2_detail_place.odb: $(LANE_BUILD)/hash/detail_place
	$(LANE_OPENROAD) flow/lane/detail_place.tcl > $(LANE_BUILD)/5_2_detail_place.log 2>&1 || (tail -20 $(LANE_BUILD)/5_2_detail_place.log; exit 1)
	@grep -E "^worst slack|^tns|^Design area" $(LANE_BUILD)/5_2_detail_place.log

lane-place: $(LANE_BUILD)/5_2_detail_place.odb

lane-check-floorplan: $(LANE_BUILD)/5_1_global_place.odb
	CHECK_ODB=$(LANE_BUILD)/2_floorplan.odb CHECK_STAGE=floorplan $(LANE_OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$(LANE_BUILD)/5_1_global_place.odb CHECK_STAGE=global $(LANE_OPENROAD) scripts/check_floorplan.tcl
	if [ -f $(LANE_BUILD)/5_2_detail_place.odb ]; then \
	  CHECK_ODB=$(LANE_BUILD)/5_2_detail_place.odb CHECK_STAGE=placed $(LANE_OPENROAD) scripts/check_floorplan.tcl; fi

lane-ci-place: $(LANE_BUILD)/5_1_global_place.odb lane-check-floorplan

lane-early: $(LANE_BUILD)/5_1_global_place.odb
	signoff run signoff/bse_lane.toml --early $(LANE_BUILD)/5_1_global_place.odb

# timing views, one session a corner
LANE_ABSTRACT_SOURCE ?= $(LANE_BUILD)/5_2_detail_place.odb
lane-abstract: $(LANE_ABSTRACT_SOURCE)
	for corner in typ slow fast; do \
	  LANE_CORNER=$$corner LANE_ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) $(LANE_OPENROAD) flow/lane/abstract.tcl \
	    > $(LANE_BUILD)/abstract_$$corner.log 2>&1 || { tail -20 $(LANE_BUILD)/abstract_$$corner.log; exit 1; }; \
	done
	ls $(LANE_BUILD)/abstract

# picture of the placed lane for runs/
LANE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
lane-picture: $(LANE_BUILD)/5_2_detail_place.odb
	DEF_SOURCE=$< DEF_OUTPUT=$(LANE_BUILD)/5_2_detail_place.def openroad -exit -no_init flow/common/write_def.tcl > /dev/null
	klayout -zz -r flow/common/layout_picture.py -rd layout=$(LANE_BUILD)/5_2_detail_place.def \
	  -rd lefs="$(LANE_LEFS)" -rd output=runs/bse_lane_placed.png -rd size=600 -rd aspect=1.2

# clock tree, routing and sign-off views
LANE_ROUTE_OPENROAD := env $(LANE_SETTINGS) LANE_BUILD=$(LANE_BUILD) openroad -exit -threads 6 -no_init
LANE_SRAM_NAMES := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LANE_SRAM_GDS := $(foreach sram,$(LANE_SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)
LANE_SRAM_LEFS := $(foreach sram,$(LANE_SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
LANE_GDS_DIR := $(LANE_BUILD)/gds

.PHONY: lane-cts lane-route lane-eco lane-final lane-views lane-clock-report lane-scan-shift lane-signoff lane-routed-picture

$(LANE_BUILD)/hash/cts: $(LANE_BUILD)/5_2_detail_place.odb lane-force
	$(call lane_hash,$(LANE_BUILD)/5_2_detail_place.odb flow/lane/cts.tcl flow/lane/clock_gates.tcl flow/lane/scan_order.tcl flow/common/port_registers.tcl $(LANE_COMMON) constraints/bse_lane.func.sdc)

$(LANE_BUILD)/6_1_cts.odb: $(LANE_BUILD)/hash/cts
	$(LANE_ROUTE_OPENROAD) flow/lane/cts.tcl > $(LANE_BUILD)/6_1_cts.log 2>&1 || (tail -20 $(LANE_BUILD)/6_1_cts.log; exit 1)
	@grep -E "^worst slack|^tns" $(LANE_BUILD)/6_1_cts.log

lane-cts: $(LANE_BUILD)/6_1_cts.odb

$(LANE_BUILD)/hash/route: $(LANE_BUILD)/6_1_cts.odb lane-force
	$(call lane_hash,$(LANE_BUILD)/6_1_cts.odb flow/lane/route.tcl flow/common/antenna_margin.tcl $(LANE_COMMON) constraints/bse_lane.func.sdc)

$(LANE_BUILD)/6_2_route.odb: $(LANE_BUILD)/hash/route
	$(LANE_ROUTE_OPENROAD) flow/lane/route.tcl > $(LANE_BUILD)/6_2_route.log 2>&1 || (tail -20 $(LANE_BUILD)/6_2_route.log; exit 1)
	@grep -E "^worst slack|^tns|violations" $(LANE_BUILD)/6_2_route.log | tail -6

lane-route: $(LANE_BUILD)/6_2_route.odb

# ECO rounds run only while the routed database still has violations and the last round
# changed its check, three at most
$(LANE_BUILD)/hash/eco: $(LANE_BUILD)/6_2_route.odb lane-force
	$(call lane_hash,$(LANE_BUILD)/6_2_route.odb flow/lane/eco.tcl flow/common/extraction.tcl flow/common/antenna_margin.tcl flow/common/port_registers.tcl $(LANE_COMMON) constraints/bse_lane.func.sdc)

$(LANE_BUILD)/6_3_eco.odb: $(LANE_BUILD)/hash/eco
	@input=$(LANE_BUILD)/6_2_route.odb; \
	for round in 0 1 2; do \
	  LANE_ECO_STEP=extract LANE_ECO_INPUT=$$input $(LANE_ROUTE_OPENROAD) flow/lane/eco.tcl \
	    > $(LANE_BUILD)/6_3_eco_extract_$$round.log 2>&1 || { tail -20 $(LANE_BUILD)/6_3_eco_extract_$$round.log; exit 1; }; \
	  LANE_ECO_STEP=repair LANE_ECO_ROUND=$$round LANE_ECO_INPUT=$$input LANE_ECO_OUTPUT=$(LANE_BUILD)/6_3_eco_$$round.odb \
	    $(LANE_ROUTE_OPENROAD) flow/lane/eco.tcl > $(LANE_BUILD)/6_3_eco_$$round.log 2>&1 \
	    || { tail -20 $(LANE_BUILD)/6_3_eco_$$round.log; exit 1; }; \
	  grep -E "^eco" $(LANE_BUILD)/6_3_eco_$$round.log | sed "s/^/round $$round: /"; \
	  input=$(LANE_BUILD)/6_3_eco_$$round.odb; \
	  grep -q "^eco result: clean" $(LANE_BUILD)/6_3_eco_$$round.log && break; \
	  [ $$(grep "^eco check" $(LANE_BUILD)/6_3_eco_$$round.log | sort -u | wc -l) -le 1 ] && break; \
	done; \
	cp $$input $@

lane-eco: $(LANE_BUILD)/6_3_eco.odb

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/6_3_eco.odb flow/lane/final.tcl
	$(LANE_ROUTE_OPENROAD) flow/lane/final.tcl > $(LANE_BUILD)/6_final.log 2>&1 || (tail -20 $(LANE_BUILD)/6_final.log; exit 1)

# The technology file lists its LEFs relative to the DEF's folder, or the stream loses
# its vias with only a warning.
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb
	mkdir -p $(LANE_GDS_DIR)
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(LANE_GDS_DIR)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(LANE_GDS_DIR)/klayout.lyt --reference-dir $(LANE_BUILD) \
	  --lef-files $(LANE_GDS_DIR)/klayout_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(LANE_SRAM_LEFS) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=bse_lane -rd in_def=$(LANE_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(LANE_SRAM_GDS)" \
	  -rd seal_file= -rd out_file=$(LANE_BUILD)/6_final.gds -rd tech_file=$(LANE_GDS_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(LANE_BUILD)/6_final_gds.log 2>&1 \
	  || (tail -20 $(LANE_BUILD)/6_final_gds.log; rm -f $(LANE_BUILD)/6_final.gds; exit 1)
	@if grep -q "ERROR\|Error" $(LANE_BUILD)/6_final_gds.log; then grep "ERROR\|Error" $(LANE_BUILD)/6_final_gds.log | head; rm -f $@; exit 1; fi
	klayout -zz -rd gds=$@ -r flow/lane/gds_names.py || (rm -f $@; exit 1)

lane-final: $(LANE_BUILD)/6_final.gds

# views for the top, one session a corner
LANE_VIEW_FILES := $(addprefix $(LANE_BUILD)/views/,bse_lane.lef bse_lane_slow.lib bse_lane_typ.lib bse_lane_fast.lib \
  bse_lane_slow_clock.txt bse_lane.gds bse_lane.v bse_lane.sdc)
lane-views: $(LANE_BUILD)/views/done

$(LANE_VIEW_FILES): $(LANE_BUILD)/views/done

# The abstract LEF gets the antenna areas that the lane's own routed nets give each pin. Each
# Liberty view is write_timing_model's with its scalar checks replaced by tables of the derated
# constraints over clock and data slew, and its clock-to-output arcs by tables over clock slew
# and load that add to the model's delays what the clock slew adds, all timed in the same
# session, since the model leaves the SDC's derates out of the checks and times checks and
# outputs at an ideal edge at clk.
$(LANE_BUILD)/views/done: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds flow/lane/views.tcl flow/common/antenna_lef.py \
  flow/common/extraction.tcl flow/lane/view_checks.tcl scripts/lane_view_derate.py
	for corner in typ slow fast; do \
	  LANE_CORNER=$$corner $(LANE_OPENROAD) flow/lane/views.tcl > $(LANE_BUILD)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_BUILD)/views_$$corner.log; exit 1; }; \
	  python3 scripts/lane_view_derate.py --corner $$corner --expect nominal \
	    --view $(LANE_BUILD)/views/bse_lane_$${corner}_nominal.lib --probe $(LANE_BUILD)/views/bse_lane_$${corner}_checks.tsv \
	    --outputs $(LANE_BUILD)/views/bse_lane_$${corner}_outputs.tsv \
	    --rows $(LANE_BUILD)/views/bse_lane_$${corner}_checks_rows.tsv --derated-view $(LANE_BUILD)/views/bse_lane_$$corner.lib \
	    || exit 1; \
	done
	python3 flow/common/antenna_lef.py $(LANE_BUILD)/views/bse_lane.lef $(LANE_BUILD)/6_final.def \
	  $(LANE_BUILD)/views/bse_lane_antenna.lef $(LANE_LEFS)
	mv $(LANE_BUILD)/views/bse_lane_antenna.lef $(LANE_BUILD)/views/bse_lane.lef
	cp $(LANE_BUILD)/6_final.sdc $(LANE_BUILD)/views/bse_lane.sdc
	cp $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/views/bse_lane.gds
	touch $@

LANE_CLOCK_DIR ?= $(LANE_BUILD)/clock
lane-clock-report: $(LANE_BUILD)/6_final.odb
	mkdir -p $(LANE_CLOCK_DIR)
	for mode in func shift; do for corner in slow typ fast; do \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$(LANE_BUILD)/6_final.odb CLOCK_REPORT_DIR=$(LANE_CLOCK_DIR) \
	    openroad -exit -threads 2 -no_init scripts/clock_report.tcl > $(LANE_CLOCK_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(LANE_CLOCK_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep "^clock" $(LANE_CLOCK_DIR)/$${mode}_$$corner.log; \
	done; done

lane-scan-shift: $(LANE_BUILD)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(LANE_BUILD)/6_final.v --chains $(LANE_BUILD)/scan_chains.txt \
	  --work $(LANE_BUILD)/scan_shift

lane-signoff: lane-final lane-clock-report lane-scan-shift
	signoff run signoff/bse_lane.toml -j 6 --out build/signoff/bse_lane

lane-routed-picture: $(LANE_BUILD)/6_final.odb
	klayout -zz -r flow/common/layout_picture.py -rd layout=$(LANE_BUILD)/6_final.def \
	  -rd lefs="$(LANE_LEFS)" -rd output=runs/bse_lane_routed.png -rd size=600 -rd aspect=1.2
