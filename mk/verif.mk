VERIF_BUILD := build/verif
VERIF_THREADS ?= 3
VERIF_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERIF_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VERIF_TESTS ?= normal workload withheld idle beats config overrun reset_core reset_ahb reset_sweep reset_held reset_held_core

VERIF_SOURCES := \
	$(VERIF_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(VERIF_SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(VERIF_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(VERIF_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(VERIF_CELL_MODELS)/sg13g2_udp.v \
	$(VERIF_CELL_MODELS)/sg13g2_stdcell.v \
	$(sort $(wildcard rtl/*.sv)) \
	tb/bse_tb.sv

.PHONY: model bench

model:
	python3 -m model.selftest
	python3 -m model.cases --out tests/cases

$(VERIF_BUILD)/obj/Vbse_tb: $(VERIF_SOURCES)
	mkdir -p $(VERIF_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		-j $(VERIF_THREADS) --top-module bse_tb +define+FUNCTIONAL \
		--Mdir $(VERIF_BUILD)/obj -o Vbse_tb $(VERIF_SOURCES) > $(VERIF_BUILD)/verilator.log 2>&1 \
		|| (tail -40 $(VERIF_BUILD)/verilator.log; exit 1)

# a run passes when its last line of its own, after the simulator's report is set aside, is BENCH PASS
bench: $(VERIF_BUILD)/obj/Vbse_tb
	@status=0; for test in $(VERIF_TESTS); do \
		log=$(VERIF_BUILD)/$$test.log; \
		start=$$(date +%s%N); \
		timeout 120 $(VERIF_BUILD)/obj/Vbse_tb +test=$$test +seed=1 +period_ns=9.775 > $$log 2>&1; \
		code=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		printf '%-12s %6d ms  %s\n' $$test $$milliseconds "$$last"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || status=1; \
		! grep -q 'BENCH FAIL\|%Error' $$log || status=1; \
	done; exit $$status
