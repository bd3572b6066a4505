# ============================================================================
# ooc.mk
# Out-of-context timing of each unit
# ============================================================================

.PHONY: ooc ooc-decoder ooc-rx ooc-sched ooc-host ooc-capture

ooc: ooc-decoder ooc-rx ooc-sched ooc-host ooc-capture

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
