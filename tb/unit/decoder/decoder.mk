# ============================================================================
# decoder.mk
# Build and run the decoder unit test
# ============================================================================

DECODER_TB_DIR       ?= build/tb/unit_decoder
DECODER_TB_RTL       ?= $(filter rtl/common/% rtl/decoder/%,$(shell grep -v '^\#' rtl/files.f)) \
                        sim/primitives/PDPW16KD.sv sim/primitives/DP16KD.sv
DECODER_TB_INCLUDE   ?= -Irtl/common -Irtl/decoder
DECODER_TB_VFLAGS    ?=
DECODER_TB_REFERENCE ?= tb/unit/decoder/reference_model.cpp

# The model library is linked when build/model holds it, else its decoder
# sources are compiled in.
DECODER_TB_MODEL_CFLAGS  ?= -I$(abspath model/src)
DECODER_TB_MODEL_LIBS    ?= $(abspath $(wildcard build/model/libfhmodel.a))
DECODER_TB_MODEL_SOURCES ?= $(if $(strip $(DECODER_TB_MODEL_LIBS)),,model/src/code.cpp model/src/demapper.cpp \
                            model/src/decoder.cpp)

DECODER_TB_BIN     := $(DECODER_TB_DIR)/Vldpc_decoder
DECODER_TB_SOURCES := tb/unit/decoder/decoder_tb.cpp $(DECODER_TB_REFERENCE) $(DECODER_TB_MODEL_SOURCES)

.PHONY: decoder-unit-build decoder-unit

decoder-unit-build: $(DECODER_TB_BIN)

$(DECODER_TB_BIN): $(DECODER_TB_RTL) $(DECODER_TB_SOURCES) tb/unit/decoder/reference.h $(DECODER_TB_MODEL_LIBS)
	mkdir -p $(DECODER_TB_DIR)
	verilator --cc --exe --build -j 4 --assert --top-module ldpc_decoder -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS -s \
	  $(DECODER_TB_VFLAGS) $(DECODER_TB_INCLUDE) --Mdir $(DECODER_TB_DIR) \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath tb/unit/decoder) $(DECODER_TB_MODEL_CFLAGS)" \
	  $(if $(strip $(DECODER_TB_MODEL_LIBS)),-LDFLAGS "$(DECODER_TB_MODEL_LIBS)") \
	  $(DECODER_TB_RTL) $(abspath $(DECODER_TB_SOURCES))

decoder-unit: $(DECODER_TB_BIN)
	timeout 600 $(DECODER_TB_BIN) +seed=1
