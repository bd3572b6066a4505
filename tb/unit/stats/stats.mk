# ============================================================================
# stats.mk
# Statistics unit bench at the reduced and full bin width
# ============================================================================

STATS_TB_DIR      ?= build/tb/unit_stats
STATS_TB_RTL_ROOT ?= rtl
STATS_TB_PACKAGE  ?= $(STATS_TB_RTL_ROOT)/common/figurehead_pkg.sv
STATS_TB_RTL      ?= $(filter-out %/figurehead_pkg.sv,$(wildcard $(STATS_TB_RTL_ROOT)/common/*.sv)) \
                     $(wildcard $(STATS_TB_RTL_ROOT)/stats/*.sv) \
                     sim/primitives/DP16KD.sv sim/primitives/PDPW16KD.sv
STATS_TB_WIDTH    ?= 8
STATS_TB_SEED     ?= 1
STATS_TB_ARGS     ?=

STATS_TB_SOURCES  := tb/unit/stats/stats_bench.cpp tb/unit/stats/stats_tb.cpp
STATS_TB_HEADERS  := tb/unit/stats/stats_bench.h

# one binary per bin width
define stats_tb_binary
$(STATS_TB_DIR)/w$(1)/Vstatistics: $(STATS_TB_PACKAGE) $(STATS_TB_RTL) $(STATS_TB_SOURCES) $(STATS_TB_HEADERS)
	@test -f $(STATS_TB_RTL_ROOT)/stats/statistics.sv || \
	  { echo "stats-unit: $(STATS_TB_RTL_ROOT)/stats/statistics.sv missing"; exit 1; }
	mkdir -p $(STATS_TB_DIR)/w$(1)
	verilator --cc --exe --build -j 2 -O2 --top-module statistics -Wno-fatal -Wno-lint -Wno-style \
	  -GBIN_WIDTH=$(1) --Mdir $(STATS_TB_DIR)/w$(1) -o Vstatistics \
	  -CFLAGS "-O2 -std=c++17 -DBIN_WIDTH=$(1) -I$(abspath tb/unit/stats)" \
	  $(STATS_TB_PACKAGE) $(STATS_TB_RTL) $(abspath $(STATS_TB_SOURCES))
endef
$(eval $(call stats_tb_binary,$(STATS_TB_WIDTH)))
$(eval $(call stats_tb_binary,18))

.PHONY: stats-unit stats-unit-build stats-unit-plant

stats-unit-build: $(STATS_TB_DIR)/w$(STATS_TB_WIDTH)/Vstatistics $(STATS_TB_DIR)/w18/Vstatistics

stats-unit: stats-unit-build
	@status=0; \
	timeout 300 $(STATS_TB_DIR)/w$(STATS_TB_WIDTH)/Vstatistics +seed=$(STATS_TB_SEED) $(STATS_TB_ARGS) \
	  > $(STATS_TB_DIR)/reduced.log 2>&1 || status=1; \
	cat $(STATS_TB_DIR)/reduced.log; \
	timeout 300 $(STATS_TB_DIR)/w18/Vstatistics +seed=$(STATS_TB_SEED) $(STATS_TB_ARGS) \
	  > $(STATS_TB_DIR)/full.log 2>&1 || status=1; \
	cat $(STATS_TB_DIR)/full.log; \
	grep -h '^FAIL' $(STATS_TB_DIR)/reduced.log $(STATS_TB_DIR)/full.log | sed 's/^FAIL/stats-unit miss:/'; \
	grep -h '^stats-unit' $(STATS_TB_DIR)/reduced.log $(STATS_TB_DIR)/full.log; \
	exit $$status

# every planted bench fault must fail its case
stats-unit-plant: stats-unit-build
	python3 tb/unit/stats/plant.py --binary $(STATS_TB_DIR)/w$(STATS_TB_WIDTH)/Vstatistics
