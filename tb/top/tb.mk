# ============================================================================
# tb.mk
# Top-level testbench build, trace runs and coverage
# ============================================================================

TB_DIR        ?= build/tb
TB_RTL        ?= $(shell grep -v '^\#' rtl/files.f) $(wildcard sim/primitives/*.sv)
TB_OBSERVERS  := tb/observe/tb_observers.sv tb/observe/tb_binds.sv tb/observe/tb_output_order.sv
TB_SOURCES    := $(wildcard tb/top/*.cpp) $(wildcard tb/common/*.cpp)
TB_INCLUDE    ?= $(addprefix -I,$(sort $(dir $(TB_RTL))))
TB_VFLAGS     ?=
TB_BUILD_JOBS ?= 4
TB_VERILATE   := verilator --cc --exe --build -j $(TB_BUILD_JOBS) -O2 --timing --timescale 1ps/1ps --pins-inout-enables \
                 --top-module figurehead_top -DFIGUREHEAD_SIM -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS -s \
                 -CFLAGS "-O2 -std=c++17 -I$(abspath tb/top) -I$(abspath tb/common)"

TB_BIN        := $(TB_DIR)/top/Vfigurehead_top
TB_COV_BIN    := $(TB_DIR)/top_coverage/Vfigurehead_top
TB_DEPENDS    := $(TB_RTL) $(TB_OBSERVERS) $(TB_SOURCES) $(wildcard tb/top/*.h) $(wildcard tb/common/*.h)

TB_CI_LIST    ?= tests/cases/ci_traces.txt
TB_LONG_LIST  ?= tests/cases/long_traces.txt
TB_TRACE_DIR  ?= build/traces
TB_TIME_LIMIT ?= 180
TB_LONG_LIMIT ?= 3600
TB_MODEL_BIN  ?= build/model/bin
TB_MODEL      ?= $(TB_MODEL_BIN)/fhmodel --trace {trace} --observed {observed} --out {expected}
TB_COMPARE    ?= $(TB_MODEL_BIN)/fhcompare --observed {observed} --expected {expected}
TB_TRACE      ?= $(TB_MODEL_BIN)/fhtrace --settings {settings} --out {trace}
TB_RUN        := TB_TRACE_DIR=$(TB_TRACE_DIR) TB_MODEL='$(TB_MODEL)' TB_COMPARE='$(TB_COMPARE)' \
                 TB_TRACE='$(TB_TRACE)' bash tb/top/run_traces.sh

.PHONY: tb-build tb-build-coverage tb-short tb-misses tb-long tb-coverage tb-plant-ledger tb-pins

tb-build: $(TB_BIN)

tb-build-coverage: $(TB_COV_BIN)

$(TB_BIN): $(TB_DEPENDS)
	mkdir -p $(TB_DIR)/top
	$(TB_VERILATE) --Mdir $(TB_DIR)/top $(TB_INCLUDE) $(TB_VFLAGS) \
	  $(TB_RTL) $(TB_OBSERVERS) $(abspath $(TB_SOURCES))

$(TB_COV_BIN): $(TB_DEPENDS)
	mkdir -p $(TB_DIR)/top_coverage
	$(TB_VERILATE) --coverage-line --Mdir $(TB_DIR)/top_coverage $(TB_INCLUDE) $(TB_VFLAGS) \
	  $(TB_RTL) $(TB_OBSERVERS) $(abspath $(TB_SOURCES))

tb-short: tb-build refmodel
	$(TB_RUN) $(TB_CI_LIST) $(TB_TIME_LIMIT) $(TB_BIN) $(TB_DIR)/runs

tb-long: tb-build refmodel
	$(TB_RUN) $(TB_LONG_LIST) $(TB_LONG_LIMIT) $(TB_BIN) $(TB_DIR)/runs_long

# Traces listed as misses, outside CI; the target fails while any of them does
tb-misses: tb-build refmodel
	$(TB_RUN) tests/cases/miss_traces.txt $(TB_TIME_LIMIT) $(TB_BIN) $(TB_DIR)/runs_misses

# Line coverage of rtl/ over the CI traces, against the release bar of 90 %.
# The figure is printed even when a trace fails, but the target then fails:
# a trace that failed or ran out of time leaves its lines out of the figure.
# The instrumented model runs slower, hence its own time limit.
TB_COVERAGE_LIMIT ?= 600

tb-coverage: tb-build-coverage refmodel
	rm -rf $(TB_DIR)/coverage
	TB_COVERAGE=1 $(TB_RUN) $(TB_CI_LIST) $(TB_COVERAGE_LIMIT) $(TB_COV_BIN) $(TB_DIR)/coverage; \
	  echo $$? > $(TB_DIR)/coverage_traces.status
	verilator_coverage --write $(TB_DIR)/coverage/merged.dat $(TB_DIR)/coverage/*/coverage.dat
	verilator_coverage --write-info $(TB_DIR)/coverage/merged.info $(TB_DIR)/coverage/merged.dat
	verilator_coverage --annotate $(TB_DIR)/coverage/annotated $(TB_DIR)/coverage/merged.dat
	python3 tb/top/coverage_summary.py $(TB_DIR)/coverage/merged.info --under rtl/ --bar 90
	@test "$$(cat $(TB_DIR)/coverage_traces.status)" = 0 || \
	  { echo "tb-coverage: a CI trace failed under coverage, so the figure above is incomplete"; exit 1; }

# A planted ledger or first-decode limit in copies of the scheduler and the
# model, run on a worst-case trace; passes only when the first-decode or
# retry check fails. PLANT_JOB_SWITCH, PLANT_CYCLES_PER_PERIOD,
# PLANT_FIRST_LIMIT and PLANT_TRACE choose it; the default, N = 863, is the
# period of the former 75 MHz clk_dec. PLANT_ABORT_LATE_TICKS moves the
# running-slot abort past the cutoff, and that plant passes only when the
# output order assertion fails.
tb-plant-ledger: refmodel
	bash tb/top/plant_ledger.sh

# Link frames of every modulation read back from the pin sources alone, on
# the CI traces and on tests/cases/pins/profiles.cfg
PIN_CHECK := $(TB_DIR)/pins/pin_check
VERILATOR_INCLUDE := $(shell verilator --getenv VERILATOR_ROOT)/include

$(PIN_CHECK): tb/pins/pin_check.cpp tb/top/pin_sources.cpp tb/top/trace_file.cpp tb/top/pin_sources.h tb/top/trace_file.h
	mkdir -p $(dir $@)
	$(CXX) -std=c++17 -O2 -Itb/top -I$(VERILATOR_INCLUDE) -I$(VERILATOR_INCLUDE)/vltstd tb/pins/pin_check.cpp \
	  tb/top/pin_sources.cpp tb/top/trace_file.cpp $(VERILATOR_INCLUDE)/verilated.cpp \
	  $(VERILATOR_INCLUDE)/verilated_threads.cpp -pthread -o $@

tb-pins: $(PIN_CHECK) traces
	$(MODEL_BUILD)/bin/fhtrace --settings tests/cases/pins/profiles.cfg --out $(TB_DIR)/pins/profiles.trace
	for trace in $(TB_DIR)/pins/profiles.trace $(CI_CASES:%=$(TRACE_BUILD)/%.trace); do \
	  $(PIN_CHECK) $$trace || exit 1; \
	done
