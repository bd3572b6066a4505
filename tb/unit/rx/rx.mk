# ============================================================================
# rx.mk
# Receive path lint, unit tests, fault checks and timing
# ============================================================================

RX_BUILD    ?= build/rx
RX_RTL_ROOT ?= rtl

RX_PACKAGES := rtl/common/figurehead_pkg.sv rtl/decoder/code_r56_pkg.sv rtl/decoder/code_r34_pkg.sv
RX_COMMON   := rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
               rtl/common/async_fifo.sv
RX_MODELS   := sim/primitives/DELAYF.sv sim/primitives/IDDRX1F.sv
RX_RTL      := $(addprefix $(RX_RTL_ROOT)/, \
               link/link_lane.sv link/link_trainer.sv link/link_framer.sv link/link_rx.sv \
               demap/soft_demapper.sv demap/llr_regroup.sv bank/softbit_bank.sv bank/combiner.sv \
               rank/branch_rank.sv rx/rx_branch.sv)
RX_BENCH    := tb/unit/rx/frontend_model.sv tb/unit/rx/tb_rx_branch.sv tb/unit/rx/tb_trainer_guard.sv

RX_VERILATOR := verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps \
                --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style

.PHONY: rx-lint rx-unit rx-mutants rx-ooc rx-depth

rx-lint:
	@for f in $(RX_PACKAGES) $(RX_COMMON) $(RX_MODELS) $(RX_RTL); do \
	  test -f $$f || { echo "rx-lint: missing $$f"; exit 1; }; done
	verilator --lint-only -Wall --timescale 1ps/1ps tb/unit/rx/lint.vlt \
	  $(RX_PACKAGES) $(RX_COMMON) $(RX_MODELS) $(filter-out %/combiner.sv,$(RX_RTL)) \
	  --top-module rx_branch
	verilator --lint-only -Wall --timescale 1ps/1ps -DFIGUREHEAD_SIM tb/unit/rx/lint.vlt \
	  $(RX_PACKAGES) $(RX_COMMON) $(RX_MODELS) $(filter-out %/combiner.sv,$(RX_RTL)) \
	  --top-module rx_branch
	verilator --lint-only -Wall tb/unit/rx/lint.vlt \
	  rtl/common/figurehead_pkg.sv $(RX_RTL_ROOT)/bank/combiner.sv --top-module combiner

rx-unit:
	@for f in $(RX_PACKAGES) $(RX_COMMON) $(RX_MODELS) $(RX_RTL) $(RX_BENCH); do \
	  test -f $$f || { echo "rx-unit: missing $$f"; exit 1; }; done
	mkdir -p $(RX_BUILD)/unit_demapper $(RX_BUILD)/unit_branch
	# the jitter-free trainer case first, so that its faults are caught by it
	$(RX_VERILATOR) --top-module tb_trainer_guard -Mdir $(RX_BUILD)/unit_guard -o tb \
	  $(RX_RTL_ROOT)/link/link_trainer.sv tb/unit/rx/tb_trainer_guard.sv
	timeout 120 $(RX_BUILD)/unit_guard/tb +verilator+seed+7 +verilator+rand+reset+2
	$(RX_VERILATOR) --top-module tb_soft_demapper -Mdir $(RX_BUILD)/unit_demapper -o tb \
	  rtl/common/figurehead_pkg.sv $(RX_RTL_ROOT)/demap/soft_demapper.sv tb/unit/rx/tb_soft_demapper.sv
	timeout 120 $(RX_BUILD)/unit_demapper/tb +verilator+seed+7 +verilator+rand+reset+2
	$(RX_VERILATOR) --top-module tb_rx_branch -Mdir $(RX_BUILD)/unit_branch -o tb \
	  $(RX_PACKAGES) $(RX_COMMON) $(RX_MODELS) $(RX_RTL) $(RX_BENCH)
	timeout 600 $(RX_BUILD)/unit_branch/tb +verilator+seed+7 +verilator+rand+reset+2
	$(RX_VERILATOR) --top-module tb_link_deskew -Mdir $(RX_BUILD)/unit_deskew -o tb \
	  $(RX_PACKAGES) $(RX_MODELS) $(RX_RTL_ROOT)/link/link_lane.sv $(RX_RTL_ROOT)/link/link_trainer.sv \
	  tb/unit/rx/frontend_model.sv tb/unit/rx/tb_link_deskew.sv
	timeout 120 $(RX_BUILD)/unit_deskew/tb +verilator+seed+7 +verilator+rand+reset+2

rx-mutants:
	tb/unit/rx/mutants.sh

# Logic levels of the stamp decode in the synthesized image. The top bits of
# each stage share a LUT, hence two levels, and the last stage ends in the
# compensation's carry chain.
rx-depth: synth
	python3 flow/logic_depth.py $(NETLIST) \
	  --check 'branch_[ab]\.link\.framer\.frame_stamp' 'branch_[ab]\.link\.framer\.stamp_span4' 2 \
	  --check 'branch_[ab]\.link\.framer\.stamp_span4' 'branch_[ab]\.link\.framer\.stamp_span16' 2 \
	  --check 'branch_[ab]\.link\.framer\.stamp_span16' 'branch_[ab]\.link\.framer\.descriptor' 3

# both grades, then the lane cell delays of the receive budget
rx-ooc:
	OUTDIR=$(RX_BUILD)/ooc8 SPEED=8 flow/ooc/rx.sh
	OUTDIR=$(RX_BUILD)/ooc7 SPEED=7 flow/ooc/rx.sh
	OUTDIR=$(RX_BUILD)/insertion flow/ooc/rx.insertion.sh
