#!/bin/bash
# ============================================================================
# plant_ledger.sh
# Planted scheduler settings against the first-decode and retry checks
# ============================================================================
set -u

job_switch=${PLANT_JOB_SWITCH:-18}
period=${PLANT_CYCLES_PER_PERIOD:-863}
first_limit=${PLANT_FIRST_LIMIT:-8}
abort_late=${PLANT_ABORT_LATE_TICKS:-0}
trace=${PLANT_TRACE:-worst_mixed}
jobs=${TB_BUILD_JOBS:-4}
limit=${PLANT_TIME_LIMIT:-900}
name=j${job_switch}_n${period}_f${first_limit}_a${abort_late}_$trace
dir=build/tb/plant/$name

fail() {
  echo "plant $name: $1"
  exit 1
}

rm -rf "$dir"
mkdir -p "$dir/rtl" "$dir/model"

# scheduler copy with the planted defaults
sed -e "s/^\(  parameter int JOB_SWITCH_CYCLES = \)18,/\1$job_switch,/" \
    -e "s/^\(  parameter int CYCLES_PER_PERIOD = \)767,/\1$period,/" \
    -e "s/^\(  localparam logic \[3:0\]  FIRST_LIMIT = 4'd\)8;/\1$first_limit;/" \
    rtl/sched/scheduler.sv > "$dir/rtl/scheduler.sv"
grep -q "parameter int JOB_SWITCH_CYCLES = $job_switch," "$dir/rtl/scheduler.sv" || fail "JOB_SWITCH_CYCLES not planted"
grep -q "parameter int CYCLES_PER_PERIOD = $period," "$dir/rtl/scheduler.sv" || fail "CYCLES_PER_PERIOD not planted"
grep -q "FIRST_LIMIT = 4'd$first_limit;" "$dir/rtl/scheduler.sv" || fail "FIRST_LIMIT not planted"

# running-slot abort moved past the cutoff
if [ "$abort_late" != 0 ]; then
  sed -i "s/^\(      default: *\)check_since = running_time\[scan_index\];/\1begin check_since = running_time[scan_index]; check_ticks = 24'(CUTOFF_TICKS + $abort_late); end/" \
    "$dir/rtl/scheduler.sv"
  grep -q "check_ticks = 24'(CUTOFF_TICKS + $abort_late);" "$dir/rtl/scheduler.sv" || fail "abort delay not planted"
fi

# model copy with the same ledger; the first-decode limit is planted in the
# scheduler alone
cp model/src/*.cpp model/src/*.h "$dir/model/"
sed -i -e "s/^constexpr int kCyclesPerPeriod = 767;/constexpr int kCyclesPerPeriod = $period;/" \
       -e "s/^constexpr int kJobSwitchCycles = 18;/constexpr int kJobSwitchCycles = $job_switch;/" \
       "$dir/model/scheduler.h"
grep -q "kCyclesPerPeriod = $period;" "$dir/model/scheduler.h" || fail "kCyclesPerPeriod not planted"
grep -q "kJobSwitchCycles = $job_switch;" "$dir/model/scheduler.h" || fail "kJobSwitchCycles not planted"
model_sources=$(ls "$dir"/model/*.cpp | grep -v -e '/fh[a-z]*\.cpp$')
g++ -std=c++17 -O2 -I"$dir/model" $model_sources "$dir/model/fhmodel.cpp" -o "$dir/fhmodel" || fail "model copy does not build"

# testbench on the planted scheduler
rtl=$(grep -v '^#' rtl/files.f | sed "s|^rtl/sched/scheduler.sv$|$dir/rtl/scheduler.sv|")
echo "$rtl" | grep -q "^$dir/rtl/scheduler.sv$" || fail "scheduler not found in rtl/files.f"
make --no-print-directory tb-build TB_DIR="$dir/tb" TB_BUILD_JOBS="$jobs" \
  TB_RTL="$(echo $rtl) $(ls sim/primitives/*.sv | tr '\n' ' ')" > "$dir/build.log" 2>&1 || fail "testbench does not build"

# The scheduler's own simulation assertions stop at their first error by
# default, so the error limit is raised to let the run reach the testbench's
# checks; the scheduler's errors are reported beside them.
mkdir -p "$dir/run"
[ -f "build/traces/$trace.trace" ] || build/model/bin/fhtrace --settings "tests/cases/$trace.cfg" \
  --out "build/traces/$trace.trace" > /dev/null || fail "no trace $trace"
timeout "$limit" "$dir/tb/top/Vfigurehead_top" --trace "build/traces/$trace.trace" --dir "$dir/run" \
  --model "$dir/fhmodel --trace {trace} --observed {observed} --out {expected}" \
  --compare "build/model/bin/fhcompare --observed {observed} --expected {expected}" \
  +verilator+error+limit+1000000 > "$dir/run/log.txt" 2>&1
log=$dir/run/log.txt
grep -E '^(ok|FAIL) ' "$log"
grep -q '^[0-9]* passed, [0-9]* failed$' "$log" || fail "the run did not finish"
echo "scheduler assertion errors: $(grep -c 'Error: .*scheduler: ' "$log")"
grep -m 3 'Error: .*scheduler: ' "$log"
echo "output order assertion errors: $(grep -c 'Error: .*output_order: ' "$log")"
grep -m 3 'Error: .*output_order: ' "$log"

# A late abort is caught only by the output order assertion, every other
# plant only by the checks of the first decodes or the retries.
if [ "$abort_late" != 0 ]; then
  grep -q 'Error: .*output_order: ' "$log" && { echo "plant $name: caught"; exit 0; }
elif grep -qE '^FAIL (every first decode|every granted retry)' "$log"; then
  echo "plant $name: caught"
  exit 0
fi
fail "not caught"
