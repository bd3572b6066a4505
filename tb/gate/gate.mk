# ============================================================================
# gate.mk
# Smoke run of the synthesized netlist against the RTL
# ============================================================================

GATE_DIR           ?= build/gate
GATE_CASE          ?= clean
GATE_CASES_ALL     := clean resets fading code_switch profile_cycle
GATE_FRAMES        ?= 0
GATE_RTL_LIMIT     ?= 300
GATE_NETLIST_LIMIT ?= 900
GATE_BUILD_LIMIT   ?= 1800

GATE_JSON     := build/synth/figurehead_top.json
GATE_NETLIST  := $(GATE_DIR)/netlist.v
GATE_TRACES   := $(foreach case,$(GATE_CASE),$(GATE_DIR)/traces/$(case).trace)
GATE_FHTRACE  := build/model/bin/fhtrace
GATE_RTL_SIM  := $(GATE_DIR)/rtl/Vfigurehead_top
GATE_NET_SIM  := $(GATE_DIR)/netlist/Vfigurehead_top

# ----------------------------------------------------------------------------
# sources and models
# ----------------------------------------------------------------------------
GATE_RTL        := $(shell grep -v '^\#' rtl/files.f)
GATE_PRIMITIVES := $(wildcard sim/primitives/*.sv)
GATE_DRIVER     := tb/gate/gate_main.cpp tb/top/pin_sources.cpp tb/top/output_monitor.cpp tb/top/trace_file.cpp \
                   tb/common/qspi_host.cpp tb/common/hyperram_device.cpp
GATE_HEADERS    := $(wildcard tb/top/*.h) $(wildcard tb/common/*.h)
GATE_SOURCES    := rtl/files.f $(GATE_RTL) flow/synth.tcl $(GATE_PRIMITIVES)

# The tool's ECP5 library is read in place. Its top file is skipped because
# its only module of its own is a DP16KD black box, which would clash with
# the project's DP16KD model. check_cells.py fails if that stops being true.
GATE_DATDIR      := $(shell yosys-config --datdir 2>/dev/null)
GATE_LIBRARY     := $(GATE_DATDIR)/lattice
GATE_CELL_MODELS := $(GATE_LIBRARY)/common_sim.vh $(GATE_LIBRARY)/ccu2c_sim.vh
GATE_SIMCELLS    := $(GATE_DATDIR)/simcells.v

# Three compile jobs in all, one for the RTL and two for the netlist, which
# are built at the same time.
GATE_VERILATE := timeout $(GATE_BUILD_LIMIT) verilator --cc --exe --build --timing --timescale 1ps/1ps \
                 --pins-inout-enables --top-module figurehead_top -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS -s
GATE_CFLAGS   := -std=c++17 -I$(abspath tb/top) -I$(abspath tb/common)
GATE_FAILED   := { echo "0 passed, 1 failed"; exit 1; }

.PHONY: gate-smoke gate-smoke-all gate-build gate-fault

# ----------------------------------------------------------------------------
# smoke run, one RTL and one netlist run per case
# ----------------------------------------------------------------------------
gate-smoke:
	@[ -n "$(strip $(GATE_CASE))" ] || { echo "gate: GATE_CASE names no trace"; $(GATE_FAILED); }
	@mkdir -p $(GATE_DIR)
	@sha256sum $(GATE_SOURCES) > $(GATE_DIR)/sources.sha || { echo "gate: a source file is missing"; $(GATE_FAILED); }
	@$(MAKE) --no-print-directory -f Makefile synth refmodel || { echo "gate: synthesis or model build failed"; $(GATE_FAILED); }
	@$(MAKE) --no-print-directory -j 3 -f tb/gate/gate.mk gate-build GATE_CASE="$(GATE_CASE)" || \
	  { echo "gate: simulator build failed"; $(GATE_FAILED); }
	@passed=0; failed=0; \
	for case in $(GATE_CASE); do \
	  echo "== $$case"; \
	  GATE_FRAMES=$(GATE_FRAMES) GATE_RTL_LIMIT=$(GATE_RTL_LIMIT) GATE_NETLIST_LIMIT=$(GATE_NETLIST_LIMIT) \
	    GATE_SOURCES_SHA=$(GATE_DIR)/sources.sha \
	    bash tb/gate/run_gate.sh $(GATE_DIR)/traces/$$case.trace $(GATE_RTL_SIM) $(GATE_NET_SIM) \
	      $(GATE_DIR)/runs/$$case | tee $(GATE_DIR)/runs_$$case.txt; \
	  summary=$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(GATE_DIR)/runs_$$case.txt | tail -1); \
	  if [ -z "$$summary" ]; then summary="0 1"; fi; \
	  set -- $$summary; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "gate-smoke on $(GATE_CASE): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

gate-smoke-all:
	@$(MAKE) --no-print-directory -f Makefile gate-smoke GATE_CASE="$(GATE_CASES_ALL)"

gate-build: $(GATE_RTL_SIM) $(GATE_NET_SIM) $(GATE_TRACES)

# ----------------------------------------------------------------------------
# traces
# ----------------------------------------------------------------------------
$(GATE_DIR)/traces/%.trace: tests/cases/%.cfg $(GATE_FHTRACE)
	@mkdir -p $(dir $@)
	$(GATE_FHTRACE) --settings $< --out $@

# ----------------------------------------------------------------------------
# RTL simulator, built without FIGUREHEAD_SIM like the synthesized image
# ----------------------------------------------------------------------------
$(GATE_RTL_SIM): $(GATE_RTL) $(GATE_PRIMITIVES) $(GATE_DRIVER) $(GATE_HEADERS)
	@mkdir -p $(dir $@)
	$(GATE_VERILATE) -j 1 -O2 -CFLAGS "-O2 $(GATE_CFLAGS)" --Mdir $(dir $@) \
	  $(addprefix -I,$(sort $(dir $(GATE_RTL)))) $(GATE_RTL) $(GATE_PRIMITIVES) $(abspath $(GATE_DRIVER)) \
	  > $(GATE_DIR)/rtl_build.log 2>&1 || { tail -20 $(GATE_DIR)/rtl_build.log; exit 1; }

# ----------------------------------------------------------------------------
# netlist simulator
# ----------------------------------------------------------------------------
$(GATE_NETLIST): $(GATE_JSON) tb/gate/pad_map.v
	@mkdir -p $(dir $@)
	yosys -q -l $(GATE_DIR)/write_verilog.log \
	  -p "read_json $<; techmap -map tb/gate/pad_map.v t:TRELLIS_IO; tribuf; opt_clean; write_verilog -noattr $@"

$(GATE_DIR)/cell_models.txt: $(GATE_NETLIST) tb/gate/check_cells.py $(GATE_PRIMITIVES)
	python3 tb/gate/check_cells.py --netlist $< --library-dir $(GATE_LIBRARY) --include-dir $(GATE_LIBRARY) \
	  --out $@ $(GATE_CELL_MODELS) $(GATE_SIMCELLS) $(GATE_PRIMITIVES)

# The flat netlist becomes about 100 MB of C++, so it is compiled at -O1 to
# shorten the build. The netlist run still takes well under a minute.
$(GATE_NET_SIM): $(GATE_DIR)/cell_models.txt $(GATE_NETLIST) $(GATE_PRIMITIVES) $(GATE_DRIVER) $(GATE_HEADERS)
	@mkdir -p $(dir $@)
	$(GATE_VERILATE) -j 2 -CFLAGS "-O1 $(GATE_CFLAGS)" --Mdir $(dir $@) +incdir+$(GATE_LIBRARY) \
	  $(GATE_CELL_MODELS) -v $(GATE_SIMCELLS) $(GATE_PRIMITIVES) $(GATE_NETLIST) $(abspath $(GATE_DRIVER)) \
	  > $(GATE_DIR)/netlist_build.log 2>&1 || { tail -20 $(GATE_DIR)/netlist_build.log; exit 1; }

# ----------------------------------------------------------------------------
# planted netlist fault, which the smoke run must catch
# ----------------------------------------------------------------------------
GATE_FAULT_INSTANCE ?= payload_buffer.payload_array.0.0
GATE_FAULT_PIN      ?= DIA5
GATE_FAULT_VALUE    ?= 0
GATE_FAULT_CASE     ?= clean
GATE_FAULT_DIR      ?= $(GATE_DIR)/fault

# Only a netlist run that reached its end and then differs from the RTL run
# counts as caught, in its frames, host session, other output pins, HyperRAM
# transactions or the HyperRAM model's protocol checks.
gate-fault: $(GATE_RTL_SIM) $(GATE_DIR)/traces/$(GATE_FAULT_CASE).trace $(GATE_DIR)/cell_models.txt
	@mkdir -p $(GATE_FAULT_DIR)
	python3 tb/gate/plant_netlist_fault.py $(GATE_NETLIST) $(GATE_FAULT_DIR)/netlist.v \
	  --instance $(GATE_FAULT_INSTANCE) --pin $(GATE_FAULT_PIN) --value $(GATE_FAULT_VALUE)
	$(GATE_VERILATE) -j 2 -CFLAGS "-O1 $(GATE_CFLAGS)" --Mdir $(GATE_FAULT_DIR)/sim +incdir+$(GATE_LIBRARY) \
	  $(GATE_CELL_MODELS) -v $(GATE_SIMCELLS) $(GATE_PRIMITIVES) $(GATE_FAULT_DIR)/netlist.v $(abspath $(GATE_DRIVER)) \
	  > $(GATE_FAULT_DIR)/build.log 2>&1 || { tail -20 $(GATE_FAULT_DIR)/build.log; exit 1; }
	@sha256sum $(GATE_SOURCES) > $(GATE_FAULT_DIR)/sources.sha
	@GATE_FRAMES=$(GATE_FRAMES) GATE_SOURCES_SHA=$(GATE_FAULT_DIR)/sources.sha \
	  bash tb/gate/run_gate.sh $(GATE_DIR)/traces/$(GATE_FAULT_CASE).trace $(GATE_RTL_SIM) $(GATE_FAULT_DIR)/sim/Vfigurehead_top \
	    $(GATE_FAULT_DIR)/runs > $(GATE_FAULT_DIR)/result.txt 2>&1 || true
	@cat $(GATE_FAULT_DIR)/result.txt
	@if grep -q '^end complete' $(GATE_FAULT_DIR)/runs/netlist.frames && \
	  grep -Eq '^FAIL (frame |host access|other output pins|HyperRAM transactions|.*netlist.frames: [0-9]+ run errors)' \
	    $(GATE_FAULT_DIR)/result.txt; then \
	  echo "ok   the smoke run caught $(GATE_FAULT_INSTANCE).$(GATE_FAULT_PIN) stuck at $(GATE_FAULT_VALUE)"; \
	else \
	  echo "FAIL the smoke run did not catch $(GATE_FAULT_INSTANCE).$(GATE_FAULT_PIN) stuck at $(GATE_FAULT_VALUE)"; \
	  exit 1; \
	fi
