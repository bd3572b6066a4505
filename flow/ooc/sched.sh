#!/bin/sh
# ============================================================================
# sched.sh
# Out-of-context place and route of the scheduler and output path
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/sched/ooc}")
seed=${SEED:-1}
speed=${SPEED:-8}
mkdir -p "$out"

common="$root/rtl/common/figurehead_pkg.sv $root/rtl/capture/capture_pkg.sv"

# ----------------------------------------------------------------------------
# scheduler, clk_dec
# ----------------------------------------------------------------------------
sources="$common $root/rtl/sched/sched_fifo.sv $root/rtl/sched/sched_timeline.sv"
sources="$sources $root/rtl/sched/scheduler.sv"
yosys -q -l "$out/scheduler_synth.log" \
  -p "read_slang -DSYNTHESIS --top scheduler $sources" \
  -p "synth_ecp5 -top scheduler -nowidelut -json $out/scheduler.json" \
  -p "tee -o $out/scheduler_utilization.txt stat"

# A timing failure here still lets the output path run, and fails the script
# at the end.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --placer static \
  --seed "$seed" --json "$out/scheduler.json" --pre-pack "$root/flow/ooc/sched.py" \
  --report "$out/scheduler_report.json" --log "$out/scheduler_pnr.log" || status=1

# ----------------------------------------------------------------------------
# output buffer and framer, clk_dec write side and clk_sys
# ----------------------------------------------------------------------------
sources="$common $root/rtl/output/output_buffer.sv $root/rtl/output/output_framer.sv"
sources="$sources $root/flow/ooc/sched.sv"
yosys -q -l "$out/output_synth.log" \
  -p "read_slang -DSYNTHESIS --top sched_output_ooc $sources" \
  -p "synth_ecp5 -top sched_output_ooc -nowidelut -json $out/output.json" \
  -p "tee -o $out/output_utilization.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --placer static \
  --seed "$seed" --json "$out/output.json" --pre-pack "$root/flow/ooc/sched.py" \
  --report "$out/output_report.json" --log "$out/output_pnr.log" || status=1

exit $status
