# ============================================================================
# flow.mk
# Synthesis, packing, out-of-context timing and full-size runs
# ============================================================================

SYNTH_DIR  := build/synth
NETLIST    := $(SYNTH_DIR)/$(TOP).json
FULL_DIR   := build/full
FLOW_FILES := flow/synth.tcl flow/pnr.sh flow/floorplan.py flow/check_floorplan.py

.PHONY: synth pack check-pins full full-pnr full-report ooc

# ----------------------------------------------------------------------------
# synthesis of the whole image
# ----------------------------------------------------------------------------
# Both mapper settings are empty by default, which keeps abc9's own script.
SYNTH_IF_OPTIONS   ?=
SYNTH_DELAY_TARGET ?=

synth:
	TOP=$(TOP) FILELIST=$(FILELIST) OUTDIR=$(SYNTH_DIR) \
	  flow/stage.sh $(SYNTH_DIR) "$(FILELIST) $(RTL) flow/synth.tcl flow/cell_boxes.tcl" \
	  sh -c 'SYNTH_IF_OPTIONS="$(SYNTH_IF_OPTIONS)" SYNTH_DELAY_TARGET=$(SYNTH_DELAY_TARGET) \
	         yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl && \
	         { git describe --always --dirty 2>/dev/null || echo unknown; } > $(SYNTH_DIR)/commit.txt'
	@test -s $(NETLIST) || { echo "synth: no netlist"; exit 1; }
	python3 flow/check_reset_copies.py $(NETLIST)
	@grep -A40 "=== $(TOP) ===" $(SYNTH_DIR)/utilization.txt | grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|PDPW16KD|MULT18|DPR16X4"

# ----------------------------------------------------------------------------
# packing with the constraints
# ----------------------------------------------------------------------------
pack: synth
	flow/stage.sh $(SYNTH_DIR)/pack "$(NETLIST) $(LPF)" \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(NETLIST) --lpf $(LPF) \
	  --pack-only --log $(SYNTH_DIR)/pack/nextpnr.log
	@grep -q "Device utilisation" $(SYNTH_DIR)/pack/nextpnr.log || { echo "pack: no utilisation report"; exit 1; }
	@sed -n '/Device utilisation/,/^Info: *$$/p' $(SYNTH_DIR)/pack/nextpnr.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18|TRELLIS_IO|EHXPLLL"

check-pins: synth
	python3 tools/pinplan.py check
	python3 tools/pinplan.py netlist --netlist $(NETLIST)

# ----------------------------------------------------------------------------
# crossing check on crafted routed reports
# ----------------------------------------------------------------------------
.PHONY: crossings-test
crossings-test:
	python3 tests/cases/crossings/gray_bounds.py $(SYNTH_DIR)/crossings_test

# ----------------------------------------------------------------------------
# full-size place and route, grades 8 and 7 on four seeds each
# ----------------------------------------------------------------------------
# The report reads every routed run, so the stages run in order even under
# make -j.
full:
	$(MAKE) full-pnr
	$(MAKE) synth-units
	$(MAKE) full-report

full-pnr: synth
	printf '%s\n' $(foreach s,$(SEEDS),"8 $(s)") $(foreach s,$(SEEDS),"7 $(s)") | \
	  xargs -P 8 -L 1 sh -c 'flow/stage.sh $(FULL_DIR)/s$$0_seed$$1 "$(NETLIST) $(LPF) $(FLOW_FILES)" \
	    flow/pnr.sh $(NETLIST) $(LPF) $$0 $$1 $(FULL_DIR)/s$$0_seed$$1 || echo "pnr s$$0 seed $$1 failed"'

RUN ?= latest

# ----------------------------------------------------------------------------
# routed delays of every run
# ----------------------------------------------------------------------------
# nextpnr-ecp5 reads the routed netlist back without placing or routing and
# writes the delay of every routed connection.
SDF_DIR    := build/full/sdf
TRELLIS_DB ?= /usr/local/share/trellis/database
RUNS_ALL   := $(foreach g,8 7,$(foreach s,$(SEEDS),$(g)_$(s)))

.PHONY: full-sdf
full-sdf:
	printf '%s\n' $(RUNS_ALL) | tr _ ' ' | xargs -P 2 -L 1 sh -c 'flow/stage.sh $(SDF_DIR)/s$$0_seed$$1 \
	    "$(FULL_DIR)/s$$0_seed$$1/placed.json $(LPF)" \
	    nextpnr-ecp5 --85k --package CABGA554 --speed $$0 --json $(FULL_DIR)/s$$0_seed$$1/placed.json \
	    --lpf $(LPF) --no-pack --no-place --no-route --sdf $(SDF_DIR)/s$$0_seed$$1/routed.sdf \
	    --log $(SDF_DIR)/s$$0_seed$$1/nextpnr.log --quiet || echo "sdf s$$0 seed $$1 failed"'

# Every check runs on every run, and the report fails if any of them failed.
# The committed seed's crossing tables keep their names; the other seeds'
# carry the seed.
full-report: full-sdf
	status=0; \
	python3 flow/full_report.py --runs $(FULL_DIR) --synth $(SYNTH_DIR) --seed $(SEED) --out runs/full/$(RUN) || status=1; \
	python3 flow/unit_utilization.py $(SYNTH_DIR)/units/units.txt > runs/full/$(RUN)/units.md || status=1; \
	for run in $(RUNS_ALL); do \
	  grade=$${run%_*}; seed=$${run#*_}; out=crossings; \
	  if [ $$grade != 8 ]; then out=$${out}_grade$$grade; fi; \
	  if [ $$seed != $(SEED) ]; then out=$${out}_seed$$seed; fi; \
	  python3 flow/crossings.py $(FULL_DIR)/s$${grade}_seed$$seed/report.json \
	    --sdf $(SDF_DIR)/s$${grade}_seed$$seed/routed.sdf --placed $(FULL_DIR)/s$${grade}_seed$$seed/placed.json \
	    --netlist $(NETLIST) --grade $$grade --database $(TRELLIS_DB) --out runs/full/$(RUN)/$$out.md || status=1; \
	done; \
	python3 flow/budgets.py --database $(TRELLIS_DB) --seed $(SEED) --out runs/full/$(RUN)/budgets.md \
	  $(foreach r,$(RUNS_ALL),--run $(subst _, ,$(r)) $(FULL_DIR)/s$(subst _,_seed,$(r))/report.json \
	    $(SDF_DIR)/s$(subst _,_seed,$(r))/routed.sdf $(FULL_DIR)/s$(subst _,_seed,$(r))/placed.json) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# out-of-context timing of each unit
# ----------------------------------------------------------------------------
ooc:
	$(MAKE) -f flow/ooc/ooc.mk ooc

# ----------------------------------------------------------------------------
# planted faults, each must be caught by its check
# ----------------------------------------------------------------------------
# Three rows at a time keep the group within the simulation group's time.
.PHONY: mutants
mutants:
	python3 tools/mutants.py run --jobs 3

# ----------------------------------------------------------------------------
# utilization of each unit, from a synthesis that keeps the hierarchy
# ----------------------------------------------------------------------------
.PHONY: synth-units
synth-units:
	TOP=$(TOP) FILELIST=$(FILELIST) OUTDIR=$(SYNTH_DIR)/units \
	  flow/stage.sh $(SYNTH_DIR)/units "$(FILELIST) $(RTL) flow/synth_units.tcl flow/cell_boxes.tcl" \
	  yosys -q -l $(SYNTH_DIR)/units/yosys.log -c flow/synth_units.tcl
	@test -s $(SYNTH_DIR)/units/units.txt || { echo "synth-units: no report"; exit 1; }
