# ============================================================================
# ooc.mk
# Out-of-context timing of each unit
# ============================================================================

OOC_DIR    := build/ooc
OOC_UNITS  ?= decoder rx sched capture host hram stats
OOC_GRADES := 8 7
OOC_SEEDS  ?= 1
OOC_JOBS   ?= 3
OOC_RECORD ?= runs/ooc/README.md

# ----------------------------------------------------------------------------
# Clocks in MHz, the image's targets and the aims a third above them
# ----------------------------------------------------------------------------
RX_MHZ_target  := 100
DEC_MHZ_target := 66.67
SYS_MHZ_target := 100
RX_MHZ_aim     := 133
DEC_MHZ_aim    := 88.9
SYS_MHZ_aim    := 133

# The pad runs use the image's own PLL and constraint file, so they are made
# with the target runs only.
PADS_target := 1
PADS_aim    := 0

# ----------------------------------------------------------------------------
# Stage inputs: a unit's own files under flow/ooc and every file they name
# ----------------------------------------------------------------------------
# The lane insertion probe of the receive budget is run by its own target.
ooc_files  = $(filter-out flow/ooc/$(1).insertion.%,$(wildcard flow/ooc/$(1).*))
ooc_inputs = $(sort $(call ooc_files,$(1)) \
  $(shell grep -ohE '(rtl|flow|constraints)/[A-Za-z0-9_./]+\.(sv|v|tcl|py|f|lpf|sh)' $(call ooc_files,$(1))))

# ----------------------------------------------------------------------------
# Synthesis once per unit, then place and route per grade and clock set
# ----------------------------------------------------------------------------
define ooc_unit
.PHONY: ooc-$(1) ooc-$(1)-synth
ooc-$(1): $(foreach grade,$(OOC_GRADES),ooc-$(1)-$(grade)-target ooc-$(1)-$(grade)-aim)

ooc-$(1)-synth:
	flow/stage.sh $(OOC_DIR)/$(1)/synth "$(call ooc_inputs,$(1))" \
	  env OUTDIR=$(OOC_DIR)/$(1)/synth sh flow/ooc/$(1).sh synth
endef

define ooc_run
.PHONY: ooc-$(1)-$(2)-$(3)
ooc-$(1)-$(2)-$(3): ooc-$(1)-synth
	flow/stage.sh $(OOC_DIR)/$(1)/grade$(2)_$(3) "$(call ooc_inputs,$(1))" \
	  env SYNTH_DIR=$(OOC_DIR)/$(1)/synth OUTDIR=$(OOC_DIR)/$(1)/grade$(2)_$(3) \
	  SPEED=$(2) SEEDS="$(OOC_SEEDS)" PADS=$(PADS_$(3)) \
	  RX_MHZ=$(RX_MHZ_$(3)) DEC_MHZ=$(DEC_MHZ_$(3)) SYS_MHZ=$(SYS_MHZ_$(3)) \
	  sh flow/ooc/$(1).sh pnr
endef

$(foreach unit,$(OOC_UNITS),$(eval $(call ooc_unit,$(unit))))
$(foreach unit,$(OOC_UNITS),$(foreach grade,$(OOC_GRADES),$(foreach point,target aim,\
  $(eval $(call ooc_run,$(unit),$(grade),$(point))))))

# ----------------------------------------------------------------------------
# Every run, then the summary even when a run failed
# ----------------------------------------------------------------------------
.PHONY: ooc ooc-runs
ooc-runs: $(foreach unit,$(OOC_UNITS),ooc-$(unit))

ooc:
	status=0; $(MAKE) -f flow/ooc/ooc.mk -k -j$(OOC_JOBS) ooc-runs || status=1; \
	python3 flow/ooc/ooc_summary.py --build $(OOC_DIR) --seeds "$(OOC_SEEDS)" --units "$(OOC_UNITS)" \
	  --out $(OOC_RECORD) --copy || status=1; \
	exit $$status
