# ============================================================================
# model.mk
# Code tables, reference model, traces and FER targets
# ============================================================================

ROOT        ?= .
MODEL_BUILD := $(ROOT)/build/model
MODEL_SRC   := $(ROOT)/model/src
MODEL_TESTS := $(ROOT)/model/tests
CASES       := $(ROOT)/tests/cases
TRACE_BUILD := $(ROOT)/build/traces

CXX         ?= g++
MODEL_FLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -I$(MODEL_SRC)

MODEL_LIB_SRC := code demapper ranking decoder trace lines scheduler statistics compare settings generator fer
MODEL_OBJ     := $(MODEL_LIB_SRC:%=$(MODEL_BUILD)/obj/%.o)
MODEL_LIB     := $(MODEL_BUILD)/libfhmodel.a
MODEL_BINS    := $(MODEL_BUILD)/bin/fhmodel $(MODEL_BUILD)/bin/fhtrace $(MODEL_BUILD)/bin/fhcompare \
                 $(MODEL_BUILD)/bin/fhledger
MODEL_TEST_SRC := $(wildcard $(MODEL_TESTS)/*.cpp)
MODEL_TEST_BIN := $(MODEL_BUILD)/bin/model_tests

CI_CASES   := $(filter-out %_long,$(basename $(notdir $(wildcard $(CASES)/*.cfg))))
LONG_CASES := $(filter %_long,$(basename $(notdir $(wildcard $(CASES)/*.cfg))))

.PHONY: code refmodel model-test model-plant traces traces-long fer

# ----------------------------------------------------------------------------
# code tables
# ----------------------------------------------------------------------------
CODE_PKGS := $(ROOT)/rtl/decoder/code_r56_pkg.sv $(ROOT)/rtl/decoder/code_r34_pkg.sv

code:
	python3 $(ROOT)/tools/gen_code.py --root $(ROOT)
	@mkdir -p $(MODEL_BUILD)
	for pkg in $(CODE_PKGS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --Mdir $(MODEL_BUILD)/lint $$pkg || exit 1; \
	  yosys -q -l $(MODEL_BUILD)/code_pkg_yosys.log -p "read_slang $$pkg" || exit 1; \
	done

# ----------------------------------------------------------------------------
# library and command lines
# ----------------------------------------------------------------------------
refmodel: $(MODEL_BINS)

$(MODEL_BUILD)/obj/%.o: $(MODEL_SRC)/%.cpp $(wildcard $(MODEL_SRC)/*.h)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_FLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJ)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/bin/%: $(MODEL_SRC)/%.cpp $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_FLAGS) $< $(MODEL_LIB) -o $@

# ----------------------------------------------------------------------------
# unit tests
# ----------------------------------------------------------------------------
$(MODEL_TEST_BIN): $(MODEL_TEST_SRC) $(wildcard $(MODEL_TESTS)/*.h) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_FLAGS) -I$(MODEL_TESTS) $(MODEL_TEST_SRC) $(MODEL_LIB) -o $@

model-test: $(MODEL_TEST_BIN) $(MODEL_BINS) traces
	$(MODEL_TEST_BIN)
	$(MODEL_BUILD)/bin/fhledger --codewords 1500
	if $(MODEL_BUILD)/bin/fhledger --codewords 300 --release-1-2-targets > $(MODEL_BUILD)/ledger_release_targets.txt; then \
	  echo "fhledger: the release-1.2 targets met every QPSK cutoff"; exit 1; \
	fi
	grep -q "after its cutoff" $(MODEL_BUILD)/ledger_release_targets.txt
	$(MODEL_BUILD)/bin/fhledger $(CI_CASES:%=--trace $(TRACE_BUILD)/%.trace)
	ROOT=$(ROOT) $(MODEL_TESTS)/selfcheck.sh
	python3 $(ROOT)/tools/gen_code.py --check $(MODEL_SRC)/code_r56.h $(MODEL_SRC)/code_r34.h
	python3 $(ROOT)/tests/cases/code/bad_codes.py $(ROOT) $(MODEL_BUILD)/bad_codes
	python3 $(ROOT)/model/fer/fer_table.py --summaries $(CASES)/fer/below --seconds 0 --commit check \
	    --out $(MODEL_BUILD)/fer_check/below.rst > /dev/null
	if python3 $(ROOT)/model/fer/fer_table.py --summaries $(CASES)/fer/above --seconds 0 --commit check \
	    --out $(MODEL_BUILD)/fer_check/above.rst > /dev/null 2>&1; then \
	  echo "fer_table.py passed a rate-3/4 curve above the rate-5/6 one"; exit 1; \
	fi

# planted faults in the model's rules, outside CI (about one minute)
model-plant:
	ROOT=$(ROOT) python3 $(MODEL_TESTS)/plant_rules.py

# ----------------------------------------------------------------------------
# traces
# ----------------------------------------------------------------------------
$(TRACE_BUILD)/%.trace: $(CASES)/%.cfg $(MODEL_BUILD)/bin/fhtrace
	@mkdir -p $(dir $@)
	$(MODEL_BUILD)/bin/fhtrace --settings $< --out $@

traces: $(CI_CASES:%=$(TRACE_BUILD)/%.trace)

traces-long: $(LONG_CASES:%=$(TRACE_BUILD)/%.trace)

# ----------------------------------------------------------------------------
# frame error rates
# ----------------------------------------------------------------------------
fer: $(MODEL_BINS)
	ROOT=$(ROOT) $(ROOT)/model/fer/run_fer.sh
