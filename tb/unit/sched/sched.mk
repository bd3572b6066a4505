# ============================================================================
# sched.mk
# Scheduler and output path unit bench
# ============================================================================

SCHED_BUILD   ?= build/sched
SCHED_RTL     := rtl/common/figurehead_pkg.sv rtl/capture/capture_pkg.sv rtl/sched/evidence_pkg.sv \
                 rtl/common/sync_bits.sv \
                 rtl/common/gray_time_sync.sv rtl/common/async_fifo.sv rtl/sched/sched_fifo.sv \
                 rtl/sched/sched_timeline.sv rtl/sched/scheduler.sv rtl/output/output_buffer.sv \
                 rtl/output/output_framer.sv rtl/bank/combiner.sv rtl/capture/capture_stage.sv
SCHED_BENCH   := sim/primitives/ODDRX1F.sv tb/unit/sched/decoder_stub.sv tb/unit/sched/tb_sched.sv
SCHED_BINARY  := $(SCHED_BUILD)/obj/tb_sched

.PHONY: sched-lint sched-test sched-corrupt sched-x

sched-lint:
	verilator --lint-only -Wall tb/unit/sched/lint.vlt rtl/common/figurehead_pkg.sv rtl/capture/capture_pkg.sv \
	  rtl/sched/evidence_pkg.sv rtl/sched/sched_fifo.sv rtl/sched/sched_timeline.sv rtl/sched/scheduler.sv --top-module scheduler
	verilator --lint-only -Wall tb/unit/sched/lint.vlt rtl/common/figurehead_pkg.sv rtl/capture/capture_pkg.sv \
	  rtl/common/sync_bits.sv rtl/capture/capture_stage.sv --top-module capture_stage
	verilator --lint-only -Wall tb/unit/sched/lint.vlt rtl/common/figurehead_pkg.sv \
	  rtl/bank/combiner.sv --top-module combiner
	verilator --lint-only -Wall tb/unit/sched/lint.vlt rtl/common/figurehead_pkg.sv \
	  rtl/output/output_buffer.sv --top-module output_buffer
	verilator --lint-only -Wall tb/unit/sched/lint.vlt rtl/common/figurehead_pkg.sv \
	  sim/primitives/ODDRX1F.sv rtl/output/output_framer.sv --top-module output_framer

$(SCHED_BINARY): $(SCHED_RTL) $(SCHED_BENCH)
	verilator --binary --timing --assert --timescale 1ns/1ps --no-sched-zero-delay \
	  -Wno-lint -Wno-style -j 2 --Mdir $(SCHED_BUILD)/obj --top-module tb_sched -o tb_sched \
	  $(SCHED_RTL) $(SCHED_BENCH)

sched-test: sched-lint sched-x $(SCHED_BINARY)
	python3 tb/unit/sched/sched_cases.py --binary $(SCHED_BINARY) --workdir $(SCHED_BUILD)/cases

# four-state run, no unknown control output after reset
sched-x: $(SCHED_RTL) sim/primitives/ODDRX1F.sv tb/unit/sched/tb_sched_x.sv
	mkdir -p $(SCHED_BUILD)
	iverilog -g2012 -o $(SCHED_BUILD)/tb_sched_x.vvp -s tb_sched_x $(filter-out \
	  rtl/common/gray_time_sync.sv rtl/common/async_fifo.sv,$(SCHED_RTL)) \
	  sim/primitives/ODDRX1F.sv tb/unit/sched/tb_sched_x.sv
	vvp -n $(SCHED_BUILD)/tb_sched_x.vvp | tee $(SCHED_BUILD)/tb_sched_x.log
	grep -q "^1 passed, 0 failed" $(SCHED_BUILD)/tb_sched_x.log

# every damaged log must be rejected
sched-corrupt: $(SCHED_BINARY)
	python3 tb/unit/sched/sched_cases.py --binary $(SCHED_BINARY) --workdir $(SCHED_BUILD)/corrupt \
	  --corrupt
	python3 tb/unit/sched/sched_cases.py --binary $(SCHED_BINARY) --workdir $(SCHED_BUILD)/corrupt_capture \
	  --corrupt-capture
