# ============================================================================
# host.mk
# QSPI target and device register unit bench
# ============================================================================

HOST_TB_DIR      ?= build/tb/unit_host
HOST_TB_RTL_ROOT ?= rtl
HOST_TB_PACKAGE  ?= $(HOST_TB_RTL_ROOT)/common/figurehead_pkg.sv
HOST_TB_RTL      ?= $(filter-out %/figurehead_pkg.sv,$(wildcard $(HOST_TB_RTL_ROOT)/common/*.sv)) \
                    $(wildcard $(HOST_TB_RTL_ROOT)/host/*.sv) \
                    $(addprefix $(HOST_TB_RTL_ROOT)/top/,clock_reset.sv clock_monitor.sv activity_divider.sv) \
                    sim/primitives/EHXPLLL.sv
HOST_TB_SEED     ?= 1
HOST_TB_ARGS     ?=

HOST_TB_BENCH    := tb/unit/host/hram_access_model.sv tb/unit/host/tb_host.sv
HOST_TB_SOURCES  := tb/unit/host/host_tb.cpp tb/common/qspi_host.cpp
HOST_TB_HEADERS  := tb/common/qspi_host.h
HOST_TB_BINARY   := $(HOST_TB_DIR)/Vtb_host

.PHONY: host-unit host-unit-build host-unit-plant

host-unit-build: $(HOST_TB_BINARY)

$(HOST_TB_BINARY): $(HOST_TB_PACKAGE) $(HOST_TB_RTL) $(HOST_TB_BENCH) $(HOST_TB_SOURCES) $(HOST_TB_HEADERS)
	@for f in qspi_target host_registers; do test -f $(HOST_TB_RTL_ROOT)/host/$$f.sv || \
	  { echo "host-unit: $(HOST_TB_RTL_ROOT)/host/$$f.sv missing"; exit 1; }; done
	mkdir -p $(HOST_TB_DIR)
	verilator --cc --exe --build -j 2 -O2 --timing --timescale 1ps/1ps --top-module tb_host --pins-inout-enables \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(HOST_TB_DIR) -o Vtb_host \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath tb/common)" \
	  $(HOST_TB_PACKAGE) $(HOST_TB_RTL) $(HOST_TB_BENCH) $(abspath $(HOST_TB_SOURCES))

host-unit: $(HOST_TB_BINARY)
	@status=0; \
	timeout 300 $(HOST_TB_BINARY) +seed=$(HOST_TB_SEED) $(HOST_TB_ARGS) > $(HOST_TB_DIR)/host.log 2>&1 || status=1; \
	cat $(HOST_TB_DIR)/host.log; \
	grep -h '^FAIL' $(HOST_TB_DIR)/host.log | sed 's/^FAIL/host-unit miss:/'; \
	exit $$status

# every planted fault must fail its case
host-unit-plant: $(HOST_TB_BINARY)
	python3 tb/unit/host/plant.py --binary $(HOST_TB_BINARY)
