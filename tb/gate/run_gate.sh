#!/bin/bash
# ============================================================================
# run_gate.sh
# RTL and netlist runs of one trace, compared
# ============================================================================
set -u

trace=$1
rtl_binary=$2
netlist_binary=$3
out=$4
frames=${GATE_FRAMES:-0}
rtl_limit=${GATE_RTL_LIMIT:-300}
netlist_limit=${GATE_NETLIST_LIMIT:-900}
sources=${GATE_SOURCES_SHA:-}

passed=0
failed=0
pass() { echo "ok   $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

mkdir -p "$out"
rm -f "$out"/*.frames "$out"/*.log

# ----------------------------------------------------------------------------
# both runs
# ----------------------------------------------------------------------------
run() {
  local name=$1 binary=$2 limit=$3
  if [ ! -x "$binary" ]; then
    fail "$name run: no simulator at $binary"
    return
  fi
  if [ ! -f "$trace" ]; then
    fail "$name run: no trace at $trace"
    return
  fi
  local start status seconds
  start=$(date +%s)
  timeout "$limit" "$binary" --trace "$trace" --out "$out/$name.frames" --design "$name" \
    --frames "$frames" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ]; then
    pass "$name run, ${seconds} s: $(grep -m1 ' on trace ' "$out/$name.log")"
  elif [ $status -eq 124 ]; then
    fail "$name run hit the time limit of $limit s, log in $out/$name.log"
  else
    fail "$name run, exit status $status after ${seconds} s, log in $out/$name.log"
    grep -E '^(FAIL|%Error|%Warning)' "$out/$name.log" | head -5
  fi
}

run rtl "$rtl_binary" "$rtl_limit"
run netlist "$netlist_binary" "$netlist_limit"

# ----------------------------------------------------------------------------
# frame comparison
# ----------------------------------------------------------------------------
compare=$(python3 tb/gate/compare_frames.py "$out/rtl.frames" "$out/netlist.frames" --frames "$frames" 2>&1)
echo "$compare"
summary=$(echo "$compare" | sed -n 's/^compare: \([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p')
if [ -z "$summary" ]; then
  fail "frame comparison gave no result"
else
  read -r compare_passed compare_failed <<< "$summary"
  passed=$((passed + compare_passed))
  failed=$((failed + compare_failed))
fi

# ----------------------------------------------------------------------------
# the comparison must reject planted differences
# ----------------------------------------------------------------------------
middle=$(awk '$1 == "frame" { n++ } END { print int(n / 2) }' "$out/netlist.frames" 2>/dev/null)
[ -n "$middle" ] || middle=0
planted=$out/planted.frames

reject() {
  local what=$1
  shift
  if ! python3 tb/gate/plant_frame_fault.py "$out/netlist.frames" "$planted" "$@"; then
    fail "could not plant $what for the comparison check"
  elif python3 tb/gate/compare_frames.py "$out/rtl.frames" "$planted" --frames "$frames" --quiet > /dev/null; then
    fail "comparison accepted $what"
  else
    pass "comparison rejects $what"
  fi
}

reject "frame $middle with bit 100 inverted" --frame "$middle" --bit 100
reject "frame $middle with its first bit 1 ps late" --frame "$middle" --time-ps 1
reject "the first host read with bit 0 inverted" --host-read 0
reject "a changed digest of the other output pins" --digest pins
reject "a changed digest of the HyperRAM transactions" --digest hyperram
reject "the first irq_n assertion 1 ps late" --irq-change 0
rm -f "$planted"

# ----------------------------------------------------------------------------
# RTL and netlist from the same sources
# ----------------------------------------------------------------------------
if [ -z "$sources" ] || [ ! -s "$sources" ]; then
  fail "no source digest taken before synthesis"
elif sha256sum --quiet -c "$sources" > /dev/null 2>&1; then
  pass "sources unchanged from before synthesis to the end of both runs"
else
  fail "sources changed during the run, so the RTL run and the netlist may differ:"
  sha256sum -c "$sources" 2>&1 | grep -v ': OK$' | head -5
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
