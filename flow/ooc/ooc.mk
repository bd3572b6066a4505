# ============================================================================
# ooc.mk
# Out-of-context timing of each unit
# ============================================================================

.PHONY: ooc ooc-decoder ooc-rx ooc-sched ooc-host

ooc: ooc-decoder ooc-rx ooc-sched ooc-host

ooc-decoder:
	sh flow/ooc/decoder.sh

ooc-rx:
	sh flow/ooc/rx.sh

ooc-sched:
	for seed in 1 2 3; do SEED=$$seed sh flow/ooc/sched.sh build/sched/ooc_seed$$seed || exit 1; done

ooc-host:
	sh flow/ooc/host.sh
