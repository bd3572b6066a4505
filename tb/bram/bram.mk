# ============================================================================
# bram.mk
# Block RAM lowering check on the packed netlist
# ============================================================================

.PHONY: bram-halves bram-halves-plant

# fails while the inferred and the instantiated 36-bit blocks disagree
bram-halves:
	tb/bram/run.sh check

# each planted exchange of DOA and DOB must be seen in the memory it hits
bram-halves-plant:
	tb/bram/run.sh plant
