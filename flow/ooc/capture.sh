#!/bin/sh
# ============================================================================
# capture.sh
# Out-of-context place and route of the capture staging
# ============================================================================
set -eu

cd "$(dirname "$0")/../.."

step=${1:-all}
outdir=${OUTDIR:-build/capture/ooc}
synthdir=${SYNTH_DIR:-$outdir}
speed=${SPEED:-8}
seeds=${SEEDS:-1}
export DEC_MHZ=${DEC_MHZ:-88.9}
export SYS_MHZ=${SYS_MHZ:-133}

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" >/dev/null || { echo "capture.sh: missing tool $tool" >&2; exit 1; }
done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
if [ "$step" != pnr ]; then
  mkdir -p "$synthdir"
  sources="rtl/common/figurehead_pkg.sv rtl/capture/capture_pkg.sv"
  sources="$sources rtl/common/sync_bits.sv rtl/bank/combiner.sv"
  sources="$sources rtl/capture/capture_stage.sv flow/ooc/capture.sv"
  yosys -q -l "$synthdir/capture_synth.log" \
    -p "read_slang -DSYNTHESIS --top capture_ooc $sources" \
    -p "synth_ecp5 -top capture_ooc -nowidelut -json $synthdir/capture.json" \
    -p "tee -o $synthdir/capture_utilization.txt stat"
fi
[ "$step" = synth ] && exit 0

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The clock targets come from sched.py. A missed clock leaves the report in
# place, so only a run without a report fails the script.
mkdir -p "$outdir"
status=0
for seed in $seeds; do
  name=capture.grade$speed.seed$seed
  nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --placer static \
    --seed "$seed" --json "$synthdir/capture.json" --pre-pack flow/ooc/sched.py \
    --report "$outdir/$name.report.json" --log "$outdir/$name.nextpnr.log" >/dev/null 2>&1 || true
  [ -s "$outdir/$name.report.json" ] || { echo "capture.sh: $name did not complete" >&2; status=1; }
  grep -E "Max frequency|TRELLIS_COMB:" "$outdir/$name.nextpnr.log" | tail -n 3 | sed "s/^/$name: /" || true
done
exit $status
