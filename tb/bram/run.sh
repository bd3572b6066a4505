#!/usr/bin/env bash
# ============================================================================
# run.sh
# Block RAM pair through synthesis, packing and simulation
# ============================================================================
set -u

mode=${1:-check}
out=${BRAM_BUILD:-build/bram}
mkdir -p "$out"

for tool in yosys nextpnr-ecp5 verilator python3; do
  command -v $tool >/dev/null 2>&1 || { echo "bram: missing tool $tool"; exit 1; }
done

# synthesis and packing
OUTDIR=$out yosys -q -l "$out/yosys.log" -c tb/bram/synth.tcl || { echo "bram: synthesis failed"; exit 1; }
grep -q "DP16KD" "$out/utilization.txt" && ! grep -q "PDPW16KD" "$out/utilization.txt" || \
  { echo "bram: synthesis did not give DP16KD cells alone"; exit 1; }
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/bram_pair.json" \
  --pack-only --write "$out/packed.json" --log "$out/nextpnr.log" >/dev/null 2>&1 || \
  { echo "bram: packing failed (log $out/nextpnr.log)"; exit 1; }

# simulate one netlist variant, print its two tallies and return the verdict
simulate() {
  local name=$1; shift
  local dir=$out/$name
  mkdir -p "$dir"
  python3 tools/packed_brams.py "$out/packed.json" --module bram_pair_packed \
    --out "$dir/bram_pair_packed.v" "$@" || return 2
  verilator --binary --timing -j 2 -O1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_bram_pair -Mdir "$dir/obj" -o tb \
    sim/primitives/DP16KD.sv sim/primitives/PDPW16KD.sv rtl/decoder/decoder_ram.sv \
    tb/bram/bram_pair.sv "$dir/bram_pair_packed.v" tb/bram/tb_bram_pair.sv >"$dir/build.log" 2>&1 || \
    { echo "bram: $name did not build (log $dir/build.log)"; return 2; }
  timeout 300 "$dir/obj/tb" >"$dir/run.log" 2>&1
  grep -E "memory:" "$dir/run.log" | sed "s/^/$name: /"
  grep -q -E '^(%Error|%Fatal)' "$dir/run.log" && { echo "bram: $name stopped with an error"; return 2; }
  case "$(grep '^RESULT ' "$dir/run.log" | tail -n 1)" in
    "RESULT PASS") return 0 ;;
    "RESULT FAIL") return 1 ;;
    *) echo "bram: $name gave no verdict (log $dir/run.log)"; return 2 ;;
  esac
}

# state of one memory in a variant's log: equal, exchanged or other
state() {
  awk -v memory="$2" '$1 == memory && $2 == "memory:" {
      if ($5 == $3) print "equal"; else if ($10 == 0 && $7 > 0) print "exchanged"; else print "other" }' "$1"
}

# expect NAME INFERRED DECODER [exchange option]: each memory must end in
# the state given
expect() {
  local name=$1 inferred=$2 decoder=$3; shift 3
  simulate "$name" "$@"
  [ $? -eq 2 ] && return 1
  local seen_inferred seen_decoder
  seen_inferred=$(state "$out/$name/run.log" inferred)
  seen_decoder=$(state "$out/$name/run.log" decoder)
  echo "bram: $name gives inferred $seen_inferred and decoder $seen_decoder, expected $inferred and $decoder"
  [ "$seen_inferred" = "$inferred" ] && [ "$seen_decoder" = "$decoder" ]
}

case $mode in
  check)
    simulate packed
    status=$?
    [ $status -eq 0 ] && echo "bram: both lowerings return the words as written" || \
      echo "bram: the two lowerings disagree"
    exit $status
    ;;
  plant)
    failed=0
    expect inferred_exchanged exchanged equal     --exchange '^store' || failed=1
    expect decoder_exchanged  equal     exchanged --exchange '^decoder_memory' || failed=1
    expect all_exchanged      exchanged exchanged --exchange '.' || failed=1
    [ $failed -eq 0 ] && echo "bram: planted exchanges found as expected" || echo "bram: planted exchanges not found as expected"
    exit $failed
    ;;
  *)
    echo "usage: tb/bram/run.sh check|plant"; exit 1 ;;
esac
