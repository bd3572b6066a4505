# ============================================================================
# decoder_smoke.mk
# Build and run the decoder smoke bench
# ============================================================================

SMOKE_DIR := build/decoder/smoke_bench
SMOKE_BIN := $(SMOKE_DIR)/Vldpc_decoder
SMOKE_RTL := rtl/common/figurehead_pkg.sv rtl/decoder/code_r56_pkg.sv rtl/decoder/code_r34_pkg.sv \
             $(filter-out %_pkg.sv,$(wildcard rtl/decoder/*.sv)) \
             sim/primitives/PDPW16KD.sv sim/primitives/DP16KD.sv
SMOKE_MODEL := model/src/code.cpp model/src/decoder.cpp model/src/demapper.cpp

.PHONY: decoder-smoke-build decoder-smoke decoder-cycles

decoder-smoke-build:
	mkdir -p $(SMOKE_DIR)
	verilator --cc --exe --build -j 4 -O1 --assert --top-module ldpc_decoder \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(SMOKE_DIR) \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath model/src)" \
	  tb/unit/decoder_smoke/decoder_smoke.vlt $(SMOKE_RTL) \
	  $(abspath tb/unit/decoder_smoke/decoder_smoke.cpp) $(abspath $(SMOKE_MODEL))

decoder-smoke: decoder-smoke-build
	timeout 600 $(SMOKE_BIN) +seed=1 +jobs=150
	timeout 600 $(SMOKE_BIN) +seed=2 +jobs=150

# engine cycles lost per attempt, for the cycle model
decoder-cycles: decoder-smoke-build
	timeout 600 $(SMOKE_BIN) +mode=stream +jobs=80 +sigma=8 +limits=8
	timeout 600 $(SMOKE_BIN) +mode=stream +jobs=80 +sigma=8 +limits=8,2
	timeout 600 $(SMOKE_BIN) +mode=stream +jobs=80 +sigma=2 +limits=8
	timeout 600 $(SMOKE_BIN) +mode=stream +jobs=80 +sigma=1 +limits=8
	timeout 600 $(SMOKE_BIN) +mode=stream +jobs=80 +sigma=8 +limits=1
