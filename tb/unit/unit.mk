# ============================================================================
# unit.mk
# Unit testbenches of every unit and of the primitive models
# ============================================================================

include tb/unit/rx/rx.mk
include tb/unit/decoder/decoder.mk
include tb/unit/sched/sched.mk
include tb/unit/stats/stats.mk
include tb/unit/hram/hram.mk
include tb/unit/capture/capture.mk
include tb/unit/host/host.mk
include tb/unit/reset/reset.mk

.PHONY: unit-test prim-test

prim-test:
	sim/primitives/run_tests.sh

unit-test: prim-test rx-lint rx-unit decoder-unit sched-test stats-unit hram-unit capture-unit host-unit reset-unit
	@echo "unit-test: all unit benches passed"
