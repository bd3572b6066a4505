# ============================================================================
# Makefile
# Build, test and full-size implementation targets
# ============================================================================

ROOT     := .
TOP      := figurehead_top
FILELIST := rtl/files.f
RTL      := $(shell grep -v '^\#' $(FILELIST))
SIM_PRIM := $(wildcard sim/primitives/*.sv)
LPF      := constraints/figurehead.lpf
SEED     := 1
SEEDS    := 1 2 3 4

.DEFAULT_GOAL := test

include model/model.mk
include model/evidence.mk
include formal/murphi/model.mk
include tb/top/tb.mk
include tb/unit/unit.mk
include flow/flow.mk
include tb/gate/gate.mk
include tb/icarus/icarus.mk
include tb/bram/bram.mk

.PHONY: test test-serial lint synth pack check-pins full results

# ----------------------------------------------------------------------------
# CI set
# ----------------------------------------------------------------------------
# The stages run in three groups side by side (tools/run_test.sh); the same
# stages in one make call are test-serial.
test:
	tools/run_test.sh "$(MAKE)"
	@echo "test: all stages passed"

test-serial: lint model-test evidence-check unit-test tb-short crossings-test synth pack check-pins bram-halves mutants
	@echo "test: all stages passed"

# ----------------------------------------------------------------------------
# lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module $(TOP) \
	  lint/waivers.vlt $(RTL) $(SIM_PRIM)
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module $(TOP) -DFIGUREHEAD_SIM \
	  lint/waivers.vlt $(RTL) $(SIM_PRIM)
	@echo "lint: clean"

# ----------------------------------------------------------------------------
# every result from committed files
# ----------------------------------------------------------------------------
results: test model evidence fer tb-long tb-coverage gate-smoke ooc full
