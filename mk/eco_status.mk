# Functional ECO of the released top: the status handshake after a core reset with the clocks held
# (section Status ECO of the design review). The frozen RTL, scripts and databases stay as they
# are. Make applies the patch in eco/ to a copy of rtl/, synthesizes that copy with the frozen
# synthesis settings, and carries the changed registers' input cones into a copy of the strap
# ECO's routed database. Each step is a stage with a content stamp.
STATUS_BUILD := build/top_eco_status
STATUS_PATCH := eco/status_handshake.patch
STATUS_RTL := $(STATUS_BUILD)/rtl
STATUS_ORFS := $(STATUS_BUILD)/orfs
STATUS_NETLIST := $(STATUS_ORFS)/results/ihp-sg13g2/bse_top/base/1_2_yosys.v
STATUS_START := $(ECO_BUILD)/6_final.odb
STATUS_SIGNOFF_DIR ?= build/signoff/bse_top_eco_status
STATUS_THREADS ?= 8
STATUS_OPENROAD := openroad -threads $(STATUS_THREADS) -no_init -no_splash -exit
STATUS_ENV := $(TOP_ENV) STATUS_BUILD=$(abspath $(STATUS_BUILD))

.PHONY: status-rtl status-synth status-eco status-final status-signoff status-picture

define status_stamp
$(STATUS_BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "status $(1): inputs changed"; fi
endef

$(eval $(call status_stamp,rtl,$(TOP_RTL) $(STATUS_PATCH) designs/bse_top.json))
$(eval $(call status_stamp,synth,$(STATUS_BUILD)/stamps/rtl designs/bse_top.json flow/top/config.mk flow/top/keep_modules.tcl $(TOP_SDC) $(TOP_LANE_FILES)))

# the patched copy of the RTL; rtl/ itself stays equal to the frozen RTL
$(STATUS_RTL)/done: $(STATUS_BUILD)/stamps/rtl
	rm -rf $(STATUS_RTL)
	mkdir -p $(STATUS_RTL)
	cp rtl/*.sv $(STATUS_RTL)/
	patch --no-backup-if-mismatch -s -p1 -d $(STATUS_BUILD) < $(STATUS_PATCH)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/bse_top.json $(STATUS_BUILD) $(STATUS_BUILD)/design.json
	touch $@

status-rtl: $(STATUS_RTL)/done

# the frozen synthesis settings (flow/top/config.mk) on the patched copy
$(STATUS_NETLIST): $(STATUS_BUILD)/stamps/synth $(STATUS_RTL)/done
	rm -rf $(STATUS_ORFS)/results/ihp-sg13g2/bse_top/base/1_* $(STATUS_ORFS)/results/ihp-sg13g2/bse_top/base/clock_period.txt
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) \
		WORK_HOME=$(abspath $(STATUS_ORFS)) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) NUM_CORES=$(TOP_THREADS) \
		VERILOG_FILES="$(addprefix $(abspath $(STATUS_BUILD))/,$(filter-out rtl/bse_lane.sv,$(TOP_RTL)))" \
		$(abspath $(STATUS_NETLIST))

status-synth: $(STATUS_NETLIST)

# register inputs whose logic the patch changed, and the gates that drive them now
STATUS_LIBERTY := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_LANE_VIEWS)/bse_lane_slow.lib
$(eval $(call status_stamp,cones,$(STATUS_NETLIST) $(TOP_NETLIST) eco/cone_patch.py $(STATUS_LIBERTY)))

$(STATUS_BUILD)/cones.json: $(STATUS_BUILD)/stamps/cones
	python3 eco/cone_patch.py --old $(TOP_NETLIST) --new $(STATUS_NETLIST) --top bse_top \
	  --liberty $(STATUS_LIBERTY) --prefix eco_status --out $@ > $(STATUS_BUILD)/cones.log \
	  || { cat $(STATUS_BUILD)/cones.log; rm -f $@; exit 1; }
	@cat $(STATUS_BUILD)/cones.log

# the edit on a copy of the strap ECO's routed database, the new cells' placement, and the
# changed nets routed with every other net held, in rounds for antenna diodes (eco/status_eco.sh)
$(eval $(call status_stamp,eco,$(STATUS_BUILD)/cones.json $(STATUS_START) eco/status_eco.sh eco/status_eco.tcl eco/held_route.py eco/status_splice.py flow/top/libraries.tcl flow/top/regions.tcl flow/top/antennas.tcl flow/common/antenna_margin.tcl $(TOP_SDC) $(TOP_LANE_FILES)))

$(STATUS_BUILD)/6_1_eco.odb: $(STATUS_BUILD)/stamps/eco
	rm -f $@
	$(STATUS_ENV) STATUS_START=$(abspath $(STATUS_START)) STATUS_CONES=$(abspath $(STATUS_BUILD)/cones.json) \
	  STATUS_THREADS=$(STATUS_THREADS) eco/status_eco.sh
	@grep "^eco:\|^status_eco:\|^held_route:\|^status_splice:\|antenna diodes:" $(STATUS_BUILD)/6_1_eco.log | cut -c1-300

status-eco: $(STATUS_BUILD)/6_1_eco.odb

$(eval $(call status_stamp,final,$(STATUS_BUILD)/6_1_eco.odb eco/status_eco.tcl $(TOP_SDC) $(TOP_LANE_FILES)))

$(STATUS_BUILD)/6_final.odb: $(STATUS_BUILD)/stamps/final
	$(STATUS_ENV) STATUS_STEP=final $(STATUS_OPENROAD) eco/status_eco.tcl > $(STATUS_BUILD)/6_final.log 2>&1 \
	  || { tail -20 $(STATUS_BUILD)/6_final.log; exit 1; }

$(STATUS_BUILD)/6_final.gds: $(STATUS_BUILD)/6_final.odb $(TOP_LANE_GDS)
	$(call top_stream,$(STATUS_BUILD))

status-final: $(STATUS_BUILD)/6_final.gds

status-signoff: status-final $(STATUS_RTL)/done
	signoff run signoff/bse_top_eco_status.toml -j 6 --out $(STATUS_SIGNOFF_DIR)

# the north band around the ECO's cells, for the run record
status-picture: $(STATUS_BUILD)/6_final.odb
	PLATFORM_DIR=$(TOP_PLATFORM) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) STATUS_DEF=$(abspath $(STATUS_BUILD)/6_final.def) \
	  STATUS_LOG=$(abspath $(STATUS_BUILD)/6_1_edit.log) STATUS_IMAGE=$(abspath runs/eco_status_area.png) klayout -zz -r eco/status_picture.py
