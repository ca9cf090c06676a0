.PHONY: latency xcheck

# keep whatever default goal the other makefiles set
TESTS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TESTS_BUILD := build/tests
TESTS_RTL_DIR ?= rtl
TESTS_RTL := $(wildcard $(TESTS_RTL_DIR)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(TESTS_RTL_DIR)/*.sv))

TESTS_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TESTS_KIT_MODELS = \
  $(TESTS_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(TESTS_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TESTS_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(TESTS_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(TESTS_CELL_DIR)/sg13g2_stdcell.v \
  $(TESTS_CELL_DIR)/sg13g2_udp.v

# the recipes check tools and inputs themselves, so that a missing one stops make
TESTS_NEED = \
  for tool in $(1); do \
    command -v $$tool >/dev/null || { echo "$$tool not found on PATH"; exit 1; }; \
  done; \
  test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }; \
  for file in $(TESTS_RTL_DIR)/bse_top.sv $(TESTS_RTL_DIR)/bse_lane.sv $(TESTS_KIT_MODELS) $(2); do \
    test -f $$file || { echo "missing $$file"; exit 1; }; \
  done

LATENCY_DIR := $(TESTS_BUILD)/latency
LATENCY_BENCH := tests/latency/bse_latency_tb.sv
LATENCY_ARGS ?=

# the bench is rebuilt on every run, because the rtl directory can be switched on the command line
latency:
	@$(call TESTS_NEED,verilator timeout,$(LATENCY_BENCH))
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)
	@echo "verilator: building the latency testbench from $(TESTS_RTL_DIR)"
	@timeout 1200 verilator --binary --timing -j 2 \
	  --top-module bse_latency_tb --Mdir $(LATENCY_DIR)/obj \
	  --timescale 1ns/1ps +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  $(LATENCY_BENCH) $(TESTS_RTL) $(TESTS_KIT_MODELS) \
	  > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -40 $(LATENCY_DIR)/build.log; echo "latency: build failed"; exit 1; }
	@cd $(LATENCY_DIR) && timeout 120 ./obj/Vbse_latency_tb $(LATENCY_ARGS) > run.log 2>&1; \
	  status=$$?; cat run.log; \
	  test $$status -eq 0 || { echo "latency: simulation exit status $$status"; exit 1; }
	@grep -q '^LATENCY PASS' $(LATENCY_DIR)/run.log || { echo "latency: no pass line in the log"; exit 1; }

XCHECK_DIR := $(TESTS_BUILD)/xcheck
XCHECK_BENCH := tests/xcheck/bse_xcheck_tb.sv

xcheck:
	@$(call TESTS_NEED,iverilog vvp timeout,$(XCHECK_BENCH))
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
	@timeout 600 iverilog -g2012 -DFUNCTIONAL -s bse_xcheck_tb -o $(XCHECK_DIR)/bse_xcheck_tb.vvp \
	  $(XCHECK_BENCH) $(TESTS_RTL) $(TESTS_KIT_MODELS) \
	  > $(XCHECK_DIR)/build.log 2>&1 \
	  || { grep -v 'ifnone with an edge-sensitive path' $(XCHECK_DIR)/build.log | tail -40; exit 1; }
	@cd $(XCHECK_DIR) && timeout 600 vvp -n bse_xcheck_tb.vvp > run.log 2>&1; \
	  status=$$?; cat run.log; \
	  test $$status -eq 0 || { echo "xcheck: simulation exit status $$status"; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log || { echo "xcheck: no pass line in the log"; exit 1; }

.DEFAULT_GOAL := $(TESTS_DEFAULT_GOAL)

# the same four-state check on the final netlists of both levels
# Flops get a clock-to-output delay, because with the kit's zero delays a flop behind a deeper
# clock branch takes its neighbour's new value.
XCHECK_NETLIST_DIR := $(TESTS_BUILD)/xcheck_netlist
XCHECK_NETLISTS ?= $(RELEASE_BUILD)/6_final.v build/lane/views/bse_lane.v
TESTS_SRAM_MODELS := $(filter $(TESTS_SRAM_DIR)/%,$(TESTS_KIT_MODELS))

.PHONY: xcheck-netlist
xcheck-netlist:
	@$(call TESTS_NEED,iverilog vvp timeout,$(XCHECK_BENCH) $(XCHECK_NETLISTS))
	@rm -rf $(XCHECK_NETLIST_DIR)
	@mkdir -p $(XCHECK_NETLIST_DIR)
	@python3 -c "import sys; sys.path.insert(0, 'scripts'); import scan_shift; \
	  print(' '.join(scan_shift.timed_cell_models('$(XCHECK_NETLIST_DIR)')))" > $(XCHECK_NETLIST_DIR)/cells.txt
	@timeout 1200 iverilog -g2012 -gspecify -DNETLIST -s bse_xcheck_tb -o $(XCHECK_NETLIST_DIR)/bse_xcheck_tb.vvp \
	  $(XCHECK_BENCH) $(XCHECK_NETLISTS) $$(cat $(XCHECK_NETLIST_DIR)/cells.txt) $(TESTS_SRAM_MODELS) \
	  > $(XCHECK_NETLIST_DIR)/build.log 2>&1 \
	  || { grep -v 'ifnone with an edge-sensitive path' $(XCHECK_NETLIST_DIR)/build.log | tail -40; exit 1; }
	@cd $(XCHECK_NETLIST_DIR) && timeout 1800 vvp -n bse_xcheck_tb.vvp > run.log 2>&1; \
	  status=$$?; cat run.log; \
	  test $$status -eq 0 || { echo "xcheck-netlist: simulation exit status $$status"; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_NETLIST_DIR)/run.log || { echo "xcheck-netlist: no pass line in the log"; exit 1; }
