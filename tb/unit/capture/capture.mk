# ============================================================================
# capture.mk
# Capture staging unit bench
# ============================================================================

CAPTURE_TB_DIR   ?= build/capture
CAPTURE_RTL_ROOT ?= rtl
CAPTURE_TB_JOBS  ?= 2

CAPTURE_TB_RTL  := $(CAPTURE_RTL_ROOT)/common/figurehead_pkg.sv \
                   $(filter-out %/figurehead_pkg.sv,$(wildcard $(CAPTURE_RTL_ROOT)/common/*.sv)) \
                   $(wildcard $(CAPTURE_RTL_ROOT)/capture/*_pkg.sv) \
                   $(filter-out %_pkg.sv,$(wildcard $(CAPTURE_RTL_ROOT)/capture/*.sv)) \
                   sim/primitives/DP16KD.sv sim/primitives/PDPW16KD.sv tb/unit/capture/tb_capture.sv
CAPTURE_TB_CPP  := tb/unit/capture/capture_tb.cpp
CAPTURE_TB_BIN  := $(CAPTURE_TB_DIR)/obj/Vtb_capture

.PHONY: capture-unit capture-plants

$(CAPTURE_TB_BIN): $(CAPTURE_TB_RTL) $(CAPTURE_TB_CPP)
	@test -f $(CAPTURE_RTL_ROOT)/capture/capture_stage.sv || \
	  { echo "capture-unit: no $(CAPTURE_RTL_ROOT)/capture/capture_stage.sv"; exit 1; }
	mkdir -p $(CAPTURE_TB_DIR)/obj
	verilator --cc --exe --build --build-jobs $(CAPTURE_TB_JOBS) -O2 --timescale 1ps/1ps \
	  --top-module tb_capture -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS -s --Mdir $(CAPTURE_TB_DIR)/obj \
	  -CFLAGS "-O2 -std=c++17" $(CAPTURE_TB_RTL) $(abspath $(CAPTURE_TB_CPP))

capture-unit: $(CAPTURE_TB_BIN)
	timeout 300 $(CAPTURE_TB_BIN) | tee $(CAPTURE_TB_DIR)/capture-unit.log
	@grep -q "checks passed, 0 failed" $(CAPTURE_TB_DIR)/capture-unit.log

# each test run once with its planted fault must fail a check that passes
# without it
capture-plants: $(CAPTURE_TB_BIN)
	python3 tb/unit/hram/plants.py --binary $(CAPTURE_TB_BIN) --workdir $(CAPTURE_TB_DIR)/plants
