# ============================================================================
# hram.mk
# HyperRAM device model self-test and controller unit bench
# ============================================================================

HRAM_TB_DIR   ?= build/hram
HRAM_RTL_ROOT ?= rtl
HRAM_TB_JOBS  ?= 2

HRAM_TB_RTL   := $(HRAM_RTL_ROOT)/common/figurehead_pkg.sv \
                 $(filter-out %/figurehead_pkg.sv,$(wildcard $(HRAM_RTL_ROOT)/common/*.sv)) \
                 $(wildcard $(HRAM_RTL_ROOT)/hyperram/*.sv) \
                 sim/primitives/ODDRX1F.sv sim/primitives/IDDRX1F.sv sim/primitives/DP16KD.sv \
                 sim/primitives/PDPW16KD.sv tb/unit/hram/tb_hram.sv
HRAM_TB_CPP   := tb/unit/hram/hram_tests.cpp tb/unit/hram/hram_bench.cpp tb/common/hyperram_device.cpp
HRAM_TB_DEPS  := $(HRAM_TB_RTL) $(HRAM_TB_CPP) tb/unit/hram/hram_bench.h tb/common/hyperram_device.h
HRAM_TB_BIN   := $(HRAM_TB_DIR)/obj/Vtb_hram
HRAM_SELFTEST := $(HRAM_TB_DIR)/device_selftest

.PHONY: hram-selftest hram-unit hram-plants

$(HRAM_SELFTEST): tb/unit/hram/device_selftest.cpp tb/common/hyperram_device.cpp tb/common/hyperram_device.h
	mkdir -p $(HRAM_TB_DIR)
	g++ -std=c++17 -O2 -Wall -Wextra -Itb/common -o $@ tb/unit/hram/device_selftest.cpp tb/common/hyperram_device.cpp

hram-selftest: $(HRAM_SELFTEST)
	$(HRAM_SELFTEST)

$(HRAM_TB_BIN): $(HRAM_TB_DEPS)
	@test -f $(HRAM_RTL_ROOT)/hyperram/hyperram_controller.sv || \
	  { echo "hram-unit: no $(HRAM_RTL_ROOT)/hyperram/hyperram_controller.sv"; exit 1; }
	mkdir -p $(HRAM_TB_DIR)/obj
	verilator --cc --exe --build --build-jobs $(HRAM_TB_JOBS) -O2 --timescale 1ps/1ps --pins-inout-enables \
	  --top-module tb_hram -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS -s --Mdir $(HRAM_TB_DIR)/obj \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath tb/common) -I$(abspath tb/unit/hram)" \
	  $(HRAM_TB_RTL) $(abspath $(HRAM_TB_CPP))

# every test of the bench, then the summary line decides
hram-unit: hram-selftest $(HRAM_TB_BIN)
	timeout 600 $(HRAM_TB_BIN) | tee $(HRAM_TB_DIR)/hram-unit.log
	@grep -q "checks passed, 0 failed" $(HRAM_TB_DIR)/hram-unit.log

# each test run once with its planted fault must fail a check that passes
# without it
hram-plants: $(HRAM_TB_BIN)
	python3 tb/unit/hram/plants.py --binary $(HRAM_TB_BIN) --workdir $(HRAM_TB_DIR)/plants
