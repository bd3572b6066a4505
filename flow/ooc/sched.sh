#!/bin/sh
# ============================================================================
# sched.sh
# Out-of-context place and route of the scheduler and output path
# ============================================================================
set -eu

cd "$(dirname "$0")/../.."

step=${1:-all}
outdir=${OUTDIR:-build/sched/ooc}
synthdir=${SYNTH_DIR:-$outdir}
speed=${SPEED:-8}
seeds=${SEEDS:-1}
export DEC_MHZ=${DEC_MHZ:-66.67}
export SYS_MHZ=${SYS_MHZ:-100}

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" >/dev/null || { echo "sched.sh: missing tool $tool" >&2; exit 1; }
done

common="rtl/common/figurehead_pkg.sv rtl/capture/capture_pkg.sv"

# ----------------------------------------------------------------------------
# Synthesis: the scheduler on clk_dec, the output buffer and framer
# ----------------------------------------------------------------------------
if [ "$step" != pnr ]; then
  mkdir -p "$synthdir"
  sources="$common rtl/sched/evidence_pkg.sv rtl/sched/sched_fifo.sv rtl/sched/sched_timeline.sv rtl/sched/scheduler.sv"
  yosys -q -l "$synthdir/scheduler_synth.log" \
    -p "read_slang -DSYNTHESIS --top scheduler $sources" \
    -p "synth_ecp5 -top scheduler -nowidelut -json $synthdir/scheduler.json" \
    -p "tee -o $synthdir/scheduler_utilization.txt stat"

  sources="$common rtl/output/output_buffer.sv rtl/output/output_framer.sv flow/ooc/sched.sv"
  yosys -q -l "$synthdir/output_synth.log" \
    -p "read_slang -DSYNTHESIS --top sched_output_ooc $sources" \
    -p "synth_ecp5 -top sched_output_ooc -nowidelut -json $synthdir/output.json" \
    -p "tee -o $synthdir/output_utilization.txt stat"
fi
[ "$step" = synth ] && exit 0

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# nextpnr returns an error on a missed clock. The report still holds the
# figures, so only a run without a report fails the script.
mkdir -p "$outdir"
status=0
for seed in $seeds; do
  for netlist in scheduler output; do
    name=$netlist.grade$speed.seed$seed
    nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --placer static \
      --seed "$seed" --json "$synthdir/$netlist.json" --pre-pack flow/ooc/sched.py \
      --report "$outdir/$name.report.json" --log "$outdir/$name.nextpnr.log" >/dev/null 2>&1 || true
    [ -s "$outdir/$name.report.json" ] || { echo "sched.sh: $name did not complete" >&2; status=1; }
    grep -E "Max frequency|TRELLIS_COMB:" "$outdir/$name.nextpnr.log" | tail -n 4 | sed "s/^/$name: /" || true
  done
done
exit $status
