#!/bin/sh
# ============================================================================
# capture.sh
# Out-of-context place and route of the capture staging
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/capture/ooc}")
seed=${SEED:-1}
speed=${SPEED:-8}
mkdir -p "$out"

sources="$root/rtl/common/figurehead_pkg.sv $root/rtl/capture/capture_pkg.sv"
sources="$sources $root/rtl/common/sync_bits.sv $root/rtl/bank/combiner.sv"
sources="$sources $root/rtl/capture/capture_stage.sv $root/flow/ooc/capture.sv"
yosys -q -l "$out/capture_synth.log" \
  -p "read_slang -DSYNTHESIS --top capture_ooc $sources" \
  -p "synth_ecp5 -top capture_ooc -nowidelut -json $out/capture.json" \
  -p "tee -o $out/capture_utilization.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --placer static \
  --seed "$seed" --json "$out/capture.json" --pre-pack "$root/flow/ooc/sched.py" \
  --report "$out/capture_report.json" --log "$out/capture_pnr.log"
