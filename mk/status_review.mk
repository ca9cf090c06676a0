.PHONY: status-handshake status-handshake-limits

STATUS_HANDSHAKE_RTL ?= rtl
STATUS_HANDSHAKE_BUILD ?= build/status_handshake
STATUS_HANDSHAKE_BENCH := tests/status_handshake/status_handshake_tb.sv
STATUS_HANDSHAKE_MODULES := bse_cfg_sync bse_sync bse_reset_register bse_reset_mux bse_reset_sync bse_clock_gate
STATUS_HANDSHAKE_SOURCES = $(foreach module,$(STATUS_HANDSHAKE_MODULES),$(STATUS_HANDSHAKE_RTL)/$(module).sv)
STATUS_HANDSHAKE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

status-handshake:
	@for tool in iverilog vvp timeout; do \
	  command -v $$tool >/dev/null || { echo "$$tool not found on PATH"; exit 1; }; \
	done
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@for file in $(STATUS_HANDSHAKE_BENCH) $(STATUS_HANDSHAKE_SOURCES) $(STATUS_HANDSHAKE_CELLS); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	@rm -rf $(STATUS_HANDSHAKE_BUILD)
	@mkdir -p $(STATUS_HANDSHAKE_BUILD)
	@echo "status-handshake: bse_cfg_sync from $(STATUS_HANDSHAKE_RTL)"
	@timeout 120 iverilog -g2012 -s status_handshake_tb -o $(STATUS_HANDSHAKE_BUILD)/status_handshake_tb.vvp \
	  $(STATUS_HANDSHAKE_BENCH) $(STATUS_HANDSHAKE_SOURCES) $(STATUS_HANDSHAKE_CELLS) \
	  > $(STATUS_HANDSHAKE_BUILD)/build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(STATUS_HANDSHAKE_BUILD)/build.log | tail -40; echo "status-handshake: build failed"; exit 1; }
	@cd $(STATUS_HANDSHAKE_BUILD) && timeout 120 vvp -n status_handshake_tb.vvp $(STATUS_HANDSHAKE_GROUP) > run.log 2>&1; \
	  status=$$?; grep -v '\$$finish called' run.log; \
	  test $$status -eq 0 || { echo "status-handshake: simulation exit status $$status"; exit 1; }
	@grep -q '^STATUS HANDSHAKE PASS' $(STATUS_HANDSHAKE_BUILD)/run.log || { echo "status-handshake: failed"; exit 1; }

# cases outside the interface, kept as listed misses: they fail and stay out of CI
status-handshake-limits:
	-$(MAKE) --no-print-directory status-handshake STATUS_HANDSHAKE_GROUP=+limits STATUS_HANDSHAKE_BUILD=build/status_handshake_limits
