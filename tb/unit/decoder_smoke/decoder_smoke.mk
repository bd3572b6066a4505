# ============================================================================
# decoder_smoke.mk
# Build and run the decoder smoke bench
# ============================================================================

SMOKE_DIR       := build/decoder/smoke_bench
SMOKE_BIN       := $(SMOKE_DIR)/Vldpc_decoder
SMOKE_RTL       := rtl/common/figurehead_pkg.sv rtl/decoder/code_r56_pkg.sv rtl/decoder/code_r34_pkg.sv \
                   $(filter-out %_pkg.sv,$(wildcard rtl/decoder/*.sv)) \
                   sim/primitives/PDPW16KD.sv sim/primitives/DP16KD.sv
SMOKE_REFERENCE ?= tb/unit/decoder/reference_model.cpp
SMOKE_MODEL_DIR ?= model/src
SMOKE_MODEL     := $(addprefix $(SMOKE_MODEL_DIR)/,code.cpp decoder.cpp demapper.cpp)

.PHONY: decoder-smoke-build decoder-smoke decoder-cycles

decoder-smoke-build:
	mkdir -p $(SMOKE_DIR)
	verilator --cc --exe --build -j 4 -O1 --assert --top-module ldpc_decoder \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(SMOKE_DIR) \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath tb/unit/decoder) -I$(abspath $(SMOKE_MODEL_DIR))" \
	  tb/unit/decoder_smoke/decoder_smoke.vlt $(SMOKE_RTL) \
	  $(abspath tb/unit/decoder_smoke/decoder_smoke.cpp) $(abspath $(SMOKE_REFERENCE)) $(abspath $(SMOKE_MODEL))

# Each run mixes both codes at random.
decoder-smoke: decoder-smoke-build
	timeout 600 $(SMOKE_BIN) +seed=1 +jobs=150
	timeout 600 $(SMOKE_BIN) +seed=2 +jobs=150
	timeout 600 $(SMOKE_BIN) +seed=3 +jobs=150 +codes=1

# Engine cycles lost per attempt, for the cycle model: each code alone, then
# both codes in turn, at the limit, with retries of one or two iterations,
# converging and at one iteration. The steady-state line leaves out the first
# and last ten jobs of each stream.
decoder-cycles: decoder-smoke-build
	for codes in 0 1 0,1 1,0 0,0,1 0,1,1; do \
	  for run in "+sigma=8 +limits=8" "+sigma=8 +limits=8,1" "+sigma=8 +limits=8,2" "+sigma=2 +limits=8" \
	             "+sigma=1.5 +limits=8" "+sigma=1 +limits=8" "+sigma=8 +limits=1"; do \
	    echo "codes $$codes $$run"; \
	    timeout 600 $(SMOKE_BIN) +mode=stream +jobs=160 +codes=$$codes $$run || exit 1; \
	  done; \
	done
