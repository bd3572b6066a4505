# ============================================================================
# evidence.mk
# Code evidence measurement and threshold table
# ============================================================================

EVIDENCE_RUNS   := $(ROOT)/runs/evidence
EVIDENCE_BUILD  := $(MODEL_BUILD)/evidence
EVIDENCE_PKG    := $(ROOT)/rtl/sched/evidence_pkg.sv
EVIDENCE_CHUNKS ?= 50

.PHONY: evidence evidence-modulations evidence-check

# ----------------------------------------------------------------------------
# check of the committed table
# ----------------------------------------------------------------------------
# An edited copy of the header must be rejected, so that a comparison that
# reads nothing cannot pass.
define evidence_check
	python3 $(ROOT)/tools/gen_evidence.py --root $(ROOT) --check
	@mkdir -p $(EVIDENCE_BUILD)/edited
	sed '0,/    {[0-9]*,/s//    {0,/' $(ROOT)/model/src/evidence_table.h > $(EVIDENCE_BUILD)/edited/evidence_table.h
	cp $(EVIDENCE_PKG) $(EVIDENCE_BUILD)/edited/evidence_pkg.sv
	if python3 $(ROOT)/tools/gen_evidence.py --root $(ROOT) --check --against $(EVIDENCE_BUILD)/edited \
	    2> $(EVIDENCE_BUILD)/edited.log; then \
	  echo "evidence-check: an edited threshold table passed"; exit 1; \
	fi
	grep -q "evidence_table.h differs" $(EVIDENCE_BUILD)/edited.log
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --Mdir $(EVIDENCE_BUILD)/lint $(EVIDENCE_PKG)
	python3 $(ROOT)/tools/gen_evidence.py --root $(ROOT) --simulate $(EVIDENCE_BUILD)/icarus
	@echo "evidence-check: the table matches runs/evidence/fractions.csv"
endef

evidence-check:
	$(evidence_check)

# ----------------------------------------------------------------------------
# full measurement, outside CI (about four minutes on one core)
# ----------------------------------------------------------------------------
evidence: $(MODEL_BUILD)/bin/fhevidence
	@mkdir -p $(EVIDENCE_RUNS)
	$(MODEL_BUILD)/bin/fhevidence --settings $(CASES)/fer_long.cfg --out $(EVIDENCE_RUNS) \
	    --chunks $(EVIDENCE_CHUNKS)
	python3 $(ROOT)/tools/gen_evidence.py --root $(ROOT)
	python3 $(ROOT)/tools/gen_evidence.py --root $(ROOT) --print --report > $(EVIDENCE_RUNS)/report.txt
	$(evidence_check)

# ----------------------------------------------------------------------------
# the other modulations, each on its own SNR grid (needs the generator's
# modulation key), outside CI (about seven minutes each on one core)
# ----------------------------------------------------------------------------
EVIDENCE_SNRS_1 ?= 12 14 16 18 20 22 24 26 28 30 32
EVIDENCE_SNRS_2 ?= 6 8 10 12 14 16 18 20 22 24 26
EVIDENCE_SNRS_3 ?= 0 2 4 6 8 10 12 14 16 18 20

evidence-modulations: $(MODEL_BUILD)/bin/fhevidence
	@mkdir -p $(EVIDENCE_RUNS)
	for m in 1 2 3; do \
	  case $$m in 1) snrs="$(EVIDENCE_SNRS_1)";; 2) snrs="$(EVIDENCE_SNRS_2)";; 3) snrs="$(EVIDENCE_SNRS_3)";; esac; \
	  $(MODEL_BUILD)/bin/fhevidence --settings $(CASES)/fer_long.cfg --out $(EVIDENCE_RUNS) \
	      --chunks $(EVIDENCE_CHUNKS) --snrs "$$snrs" --modulation $$m || exit 1; \
	done
	python3 $(ROOT)/tools/gen_evidence.py --root $(ROOT)
	$(evidence_check)
