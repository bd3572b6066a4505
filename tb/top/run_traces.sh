#!/bin/bash
# ============================================================================
# run_traces.sh
# Runs the testbench on each listed trace under a time limit
# ============================================================================
set -u

list=$1
limit=$2
binary=$3
out=$4
trace_dir=${TB_TRACE_DIR:-build/traces}

if [ ! -f "$list" ]; then
  echo "missing trace list $list"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ! -x "$binary" ]; then
  echo "missing testbench $binary"
  echo "0 passed, 1 failed"
  exit 1
fi

jobs=${TB_JOBS:-4}

# One trace: writes its summary and exit status into its folder
run_one() {
  local name=$1 trace base dir settings start status seconds reason
  trace=$name
  [ -f "$trace" ] || trace=$trace_dir/$name.trace
  base=$(basename "$name" .trace)
  dir=$out/$base
  rm -rf "$dir"
  mkdir -p "$dir"
  # a missing trace is written from its settings in tests/cases
  settings=tests/cases/$base.cfg
  if [ ! -f "$trace" ] && [ -f "$settings" ] && [ -n "${TB_TRACE:-}" ]; then
    mkdir -p "$(dirname "$trace")"
    command=${TB_TRACE//\{settings\}/$settings}
    command=${command//\{trace\}/$trace.part}
    $command > "$dir/trace_log.txt" 2>&1 && mv "$trace.part" "$trace" || rm -f "$trace.part"
  fi
  if [ ! -f "$trace" ]; then
    echo "FAIL $base: no trace at $name or $trace" > "$dir/summary.txt"
    echo 1 > "$dir/status.txt"
    return
  fi

  # optional testbench settings beside the trace settings
  local extra=()
  settings=tests/cases/$base.tb
  if [ -f "$settings" ]; then
    while read -r line; do
      case "$line" in ''|'#'*) continue ;; esac
      read -r -a words <<< "$line"
      extra+=("${words[@]}")
    done < "$settings"
  fi
  if [ -n "${TB_COVERAGE:-}" ]; then
    extra+=(--coverage "$dir/coverage.dat")
  fi

  start=$(date +%s)
  timeout "$limit" "$binary" --trace "$trace" --dir "$dir" \
    --model "$TB_MODEL" --compare "$TB_COMPARE" ${extra[@]+"${extra[@]}"} > "$dir/log.txt" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ]; then
    echo "ok   $base (${seconds} s)" > "$dir/summary.txt"
  else
    [ $status -eq 124 ] && reason="time limit of $limit s" || reason="exit status $status"
    { echo "FAIL $base ($reason, ${seconds} s), log in $dir/log.txt"
      grep -E '^(FAIL|     )' "$dir/log.txt" | head -20; } > "$dir/summary.txt"
  fi
  echo "$status" > "$dir/status.txt"
}

names=()
while read -r name rest; do
  case "$name" in ''|'#'*) continue ;; esac
  names+=("$name")
done < "$list"

# traces run side by side, at most $jobs at a time
running=0
for name in ${names[@]+"${names[@]}"}; do
  run_one "$name" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for name in ${names[@]+"${names[@]}"}; do
  dir=$out/$(basename "$name" .trace)
  cat "$dir/summary.txt" 2>/dev/null || echo "FAIL $name: no summary"
  if [ "$(cat "$dir/status.txt" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "no trace listed in $list"
  failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
