# ============================================================================
# reset.mk
# Reset logic unit bench
# ============================================================================

RESET_BUILD ?= build/unit/reset
RESET_DUT   ?= rtl/top/clock_reset.sv
RESET_RTL   := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/gray_time_sync.sv \
               rtl/top/clock_monitor.sv $(RESET_DUT) sim/primitives/EHXPLLL.sv
RESET_BENCH := tb/unit/reset/tb_clock_reset.sv

.PHONY: reset-unit

reset-unit:
	@for f in $(RESET_RTL) $(RESET_BENCH); do \
	  test -f $$f || { echo "reset-unit: missing $$f"; exit 1; }; done
	mkdir -p $(RESET_BUILD)
	verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_clock_reset -Mdir $(RESET_BUILD)/obj -o tb $(RESET_RTL) $(RESET_BENCH)
	timeout 60 $(RESET_BUILD)/obj/tb >$(RESET_BUILD)/reset-unit.log 2>&1; status=$$?; \
	  cat $(RESET_BUILD)/reset-unit.log; \
	  test $$status -eq 0 && grep -q '^RESULT PASS' $(RESET_BUILD)/reset-unit.log
