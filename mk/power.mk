POWER_ODB ?= $(RELEASE_BUILD)/6_final.odb
POWER_GDS ?= $(RELEASE_BUILD)/6_final.gds
POWER_OUT ?= $(RELEASE_BUILD)/power

# The sign-off runs judge power and drop at the slow corner. The typical corner's figures
# come from runs of their own.
IR_CORNER ?= slow
POWER_TYPICAL_LANE ?= build/signoff/bse_lane_typical
POWER_TYPICAL_TOP ?= build/signoff/bse_top_typical
ifeq ($(IR_CORNER),slow)
POWER_TOP_SIGNOFF ?= $(RELEASE_SIGNOFF_DIR)
POWER_LANE_SIGNOFF ?= build/signoff/bse_lane
IR_VOLTAGE ?= 1.08
else ifeq ($(IR_CORNER),typ)
POWER_TOP_SIGNOFF ?= $(POWER_TYPICAL_TOP)
POWER_LANE_SIGNOFF ?= $(POWER_TYPICAL_LANE)
IR_VOLTAGE ?= 1.2
else
$(error IR_CORNER must be slow or typ, not $(IR_CORNER))
endif
POWER_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
POWER_PYTHON ?= $(or $(PYTHON_EXE),python3)
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 1800

# the specification's 3% per rail, for the top and the lane added, of the corner's supply
IR_LIMIT ?= 3.0
IR_ENDS ?= west east
IR_OUT := $(POWER_OUT)/ir_end_fed$(if $(filter typ,$(IR_CORNER)),_typical)

# Chip straps run this far beyond each die edge, longer than the 50 um parallel run at which
# TM2.bR starts. STRAP_SHIFT moves them for a deliberately bad meeting (e.g. "VDD=-3 VSS=3").
STRAP_LENGTH ?= 100
STRAP_SHIFT ?=
STRAP_OUT := $(POWER_OUT)/strap_meeting

.PHONY: top-ir-end-fed top-ir-one-edge top-ir-end-fed-typical power-typical top-strap-meeting

# Typical corner
# The top counts each lane with the power of the lane run that its lane_report names, but only
# if that run judged the same GDS. A run of power and ir alone is passed over and the lanes then
# count as nothing, so the lane's typical run includes lvs. For the frozen configurations,
# sign-off takes the latest run found in build/ that judged the lane's GDS, and with this one
# they would count the lanes at the typical corner and fail levels. The lane's typical run is
# therefore removed once the end-fed drop at the typical corner has read it, and its log stays.
POWER_TYPICAL_CONFIG ?= signoff/bse_top.toml
POWER_TYPICAL_CORES ?= 6

power-typical:
	@mkdir -p $(dir $(POWER_TYPICAL_LANE)) $(dir $(POWER_TYPICAL_TOP))
	@signoff run signoff/bse_lane.toml --only power,ir,lvs -D power_corner=typ_1p20V_25C -j $(POWER_TYPICAL_CORES) \
	  --out $(POWER_TYPICAL_LANE) > $(POWER_TYPICAL_LANE).log 2>&1; \
	lane_status=$$?; \
	signoff run $(POWER_TYPICAL_CONFIG) --only power,ir -D power_corner=typ_1p20V_25C \
	  -D lane_report=$(POWER_TYPICAL_LANE)/report.json -j $(POWER_TYPICAL_CORES) --out $(POWER_TYPICAL_TOP) \
	  > $(POWER_TYPICAL_TOP).log 2>&1; \
	top_status=$$?; \
	failed=0; \
	for log in $(POWER_TYPICAL_LANE).log $(POWER_TYPICAL_TOP).log; do \
	  grep -E '^[A-Z/]+ +(power|ir|lvs) |^SIGNOFF' $$log; \
	  ! grep -qE '^(FAIL|ERROR) ' $$log && [ $$(grep -cE '^PASS  (power|ir) ' $$log) -eq 2 ] || failed=1; \
	done; \
	python3 scripts/lane_power_counted.py $(POWER_TYPICAL_LANE)/report.json $(POWER_TYPICAL_TOP).log || failed=1; \
	[ $$lane_status -eq 0 ] && [ $$top_status -eq 0 ] && [ $$failed -eq 0 ] \
	  && $(MAKE) --no-print-directory top-ir-end-fed IR_CORNER=typ || failed=1; \
	rm -rf $(POWER_TYPICAL_LANE); \
	exit $$failed

top-ir-end-fed-typical: power-typical

# static drop of the top with the supply fed only at the two ends of each TopMetal2 strap
top-ir-end-fed:
	@mkdir -p $(IR_OUT)
	@rm -f $(IR_OUT)/ir_end_fed.rpt
	@env IR_ODB=$(POWER_ODB) IR_POWER=$(POWER_TOP_SIGNOFF)/power/instances.tsv \
	  IR_LANE_REPORT=$(POWER_LANE_SIGNOFF)/report.json IR_TOP_REPORT=$(POWER_TOP_SIGNOFF)/report.json IR_LANE_CELL=bse_lane IR_TECH_LEF=$(POWER_TECH_LEF) \
	  IR_CORNER=$(IR_CORNER) IR_VOLTAGE=$(IR_VOLTAGE) IR_LIMIT=$(IR_LIMIT) IR_ENDS="$(IR_ENDS)" IR_OUT=$(IR_OUT) \
	  timeout $(POWER_TIMEOUT) openroad -threads $(POWER_THREADS) -no_init -no_splash -exit scripts/ir_end_fed.tcl \
	  > $(IR_OUT)/ir_end_fed.log 2>&1; \
	status=$$?; \
	if [ -f $(IR_OUT)/ir_end_fed.rpt ]; then cat $(IR_OUT)/ir_end_fed.rpt; fi; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(IR_OUT)/ir_end_fed.log; then \
	  tail -5 $(IR_OUT)/ir_end_fed.log; echo "FAIL end-fed drop: openroad exited with $$status ($(IR_OUT)/ir_end_fed.log)"; \
	fi; \
	exit $$status

# the same drop at the slow corner with every strap fed from the west or the east end alone
top-ir-one-edge:
	@failed=0; \
	for edge in west east; do \
	  $(MAKE) --no-print-directory top-ir-end-fed IR_CORNER=slow IR_ENDS=$$edge IR_OUT=$(POWER_OUT)/ir_$${edge}_fed || failed=1; \
	done; \
	exit $$failed

# A chip TopMetal2 strap of the same width continues each strap end outward. The meeting is
# checked by the kit's deck on the supply layers of the top's GDS, and by the project's
# TopMetal2 spacing check on a copy of the database with a widened die.
top-strap-meeting:
	@mkdir -p $(STRAP_OUT)
	@rm -f $(STRAP_OUT)/strap_meeting.rpt
	@env STRAP_ODB=$(POWER_ODB) STRAP_OUT=$(STRAP_OUT) STRAP_LENGTH=$(STRAP_LENGTH) STRAP_SHIFT="$(STRAP_SHIFT)" \
	  openroad -no_init -no_splash -exit scripts/strap_meeting.tcl > $(STRAP_OUT)/chip_straps.log 2>&1 \
	  || { tail -5 $(STRAP_OUT)/chip_straps.log; echo "FAIL strap meeting: no scratch database ($(STRAP_OUT)/chip_straps.log)"; exit 1; }
	@grep '^chip straps' $(STRAP_OUT)/chip_straps.log
	@failed=0; \
	$(MAKE) --no-print-directory tm2-spacing TM2_ODB=$(STRAP_OUT)/meeting.odb > $(STRAP_OUT)/tm2_spacing.log 2>&1 || failed=1; \
	summary=$$(grep '^TopMetal2:' $(STRAP_OUT)/tm2_spacing.log); \
	grep '^FAIL' $(STRAP_OUT)/tm2_spacing.log | head -20 >> $(STRAP_OUT)/strap_meeting.rpt; \
	if [ $$failed -eq 0 ] && [ -n "$$summary" ]; then \
	  echo "PASS strap meeting TopMetal2 spacing: $$summary" >> $(STRAP_OUT)/strap_meeting.rpt; \
	else \
	  failed=1; echo "FAIL strap meeting TopMetal2 spacing: $${summary:-no summary} ($(STRAP_OUT)/tm2_spacing.log)" >> $(STRAP_OUT)/strap_meeting.rpt; \
	fi; \
	$(POWER_PYTHON) scripts/strap_meeting.py --gds $(POWER_GDS) --top bse_top --straps $(STRAP_OUT)/chip_straps.txt \
	  --out $(STRAP_OUT) --threads $(POWER_THREADS) --timeout $(POWER_TIMEOUT) --python $(POWER_PYTHON) \
	  > $(STRAP_OUT)/drc_check.log 2>&1 || failed=1; \
	grep '^\(PASS\|FAIL\)' $(STRAP_OUT)/drc_check.log >> $(STRAP_OUT)/strap_meeting.rpt \
	  || { failed=1; tail -5 $(STRAP_OUT)/drc_check.log; echo "FAIL strap meeting DRC: no verdict ($(STRAP_OUT)/drc_check.log)" >> $(STRAP_OUT)/strap_meeting.rpt; }; \
	cat $(STRAP_OUT)/strap_meeting.rpt; \
	exit $$failed

# Idle power
# The idle run's two milliseconds without a search, at both corners. The lane's runs include
# lvs, so that the top counts each lane at the lane's idle power of the same corner. The goals
# of the idle configuration hold at the slow corner, so the typical run leaves them out. The
# configuration keeps the top's own goals too (cycles per cell-bin, die area), which the bench
# and placement checks measure, so the slow run includes both.
POWER_IDLE_DIR ?= build/signoff/idle
POWER_IDLE_CORES ?= 6
.PHONY: power-idle
power-idle:
	@mkdir -p $(POWER_IDLE_DIR)
	@failed=0; \
	for corner in slow_1p08V_125C typ_1p20V_25C; do \
	  lane=$(POWER_IDLE_DIR)/bse_lane_$$corner; top=$(POWER_IDLE_DIR)/bse_top_$$corner; \
	  signoff run signoff/bse_lane_idle.toml --only power,lvs -D power_corner=$$corner -j $(POWER_IDLE_CORES) \
	    --out $$lane > $$lane.log 2>&1 || failed=1; \
	  checks=power; [ $$corner = slow_1p08V_125C ] && checks=power,goals,bench,placement; \
	  signoff run signoff/bse_top_idle.toml --only $$checks -D power_corner=$$corner \
	    -D lane_report=$$lane/report.json -j $(POWER_IDLE_CORES) --out $$top > $$top.log 2>&1 || failed=1; \
	  for log in $$lane.log $$top.log; do \
	    grep -E '^[A-Z/]+ +(power|lvs|goals|bench|placement) |^figures|^SIGNOFF' $$log; \
	    ! grep -qE '^(FAIL|ERROR) ' $$log && grep -qE '^PASS  power ' $$log || failed=1; \
	  done; \
	  python3 scripts/lane_power_counted.py $$lane/report.json $$top.log || failed=1; \
	done; \
	exit $$failed
