# ============================================================================
# icarus.mk
# Four-state run of the whole image in Icarus
# ============================================================================

FOUR_STATE_DIR := build/icarus
FOUR_STATE_RTL := $(shell grep -v '^\#' rtl/files.f) $(wildcard sim/primitives/*.sv)

.PHONY: four-state

# Icarus reports each always_* process that reads a constant part select as
# sensitive to the whole vector; those notes are filtered from the log.
four-state:
	mkdir -p $(FOUR_STATE_DIR)
	iverilog -g2012 -o $(FOUR_STATE_DIR)/four_state.vvp -s four_state_tb \
	  tb/icarus/four_state_tb.sv $(FOUR_STATE_RTL) 2>&1 | \
	  grep -v 'sorry: constant selects\|for statement must' | tee $(FOUR_STATE_DIR)/compile.log
	test -s $(FOUR_STATE_DIR)/four_state.vvp
	vvp -n $(FOUR_STATE_DIR)/four_state.vvp | tee $(FOUR_STATE_DIR)/four_state.log
	grep -q '^four-state: pass' $(FOUR_STATE_DIR)/four_state.log
