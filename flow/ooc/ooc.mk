# ============================================================================
# ooc.mk
# Out-of-context timing of each unit
# ============================================================================

.PHONY: ooc ooc-decoder ooc-rx ooc-sched ooc-host ooc-capture ooc-hram ooc-stats

ooc: ooc-decoder ooc-rx ooc-sched ooc-host ooc-capture ooc-hram ooc-stats

ooc-decoder:
	sh flow/ooc/decoder.sh

ooc-rx:
	sh flow/ooc/rx.sh

ooc-sched:
	for seed in 1 2 3; do SCHED_DEC_MHZ=100 SCHED_SYS_MHZ=133 SEED=$$seed sh flow/ooc/sched.sh build/sched/ooc_seed$$seed || exit 1; done
	SCHED_DEC_MHZ=100 SCHED_SYS_MHZ=133 SPEED=7 SEED=1 sh flow/ooc/sched.sh build/sched/ooc_s7_seed1

ooc-host:
	sh flow/ooc/host.sh

ooc-capture:
	sh flow/ooc/capture.sh

ooc-hram:
	sh flow/ooc/hram.sh

# Checked at the clocks' own frequencies; the runs a third faster are in
# runs/ooc/stats.
ooc-stats:
	RX_MHZ=100 DEC_MHZ=75 SYS_MHZ=100 sh flow/ooc/stats.sh
	SPEED=7 RX_MHZ=100 DEC_MHZ=75 SYS_MHZ=100 OUTDIR=build/stats/ooc/grade7_target sh flow/ooc/stats.sh
