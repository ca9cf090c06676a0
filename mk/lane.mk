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
LANE_COMMON := $(wildcard flow/common/*.tcl)

# Stages rerun when the content of their inputs changes. Each hash file is rewritten
# only when the hash differs, so its date moves only then.
define lane_hash
	@mkdir -p $(LANE_BUILD)/hash
	@cat $(1) | sha256sum > $@.new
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
	$(call lane_hash,$(LANE_BUILD)/4_pdn.odb flow/lane/global_place.tcl flow/lane/capture_place.tcl $(LANE_COMMON) $(LANE_CONFIG) constraints/bse_lane.func.sdc)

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
