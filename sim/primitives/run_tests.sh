#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Runs the primitive model tests in Verilator and Icarus
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
tests=$here/tests
repo=$(cd "$here/../.." && pwd)
out=${PRIMS_BUILD_DIR:-$repo/build/prims}
mkdir -p "$out"

models=()
for model in "$here"/*.sv; do models+=("$model"); done

# Tests run as parallel jobs, and each job leaves its verdicts in its own
# result file, read in submission order at the end.
results=$out/results
rm -rf "$results"; mkdir -p "$results"
job_limit=${PRIMS_JOBS:-$(nproc)}
job_count=0

spawn() {
    while [ "$(jobs -rp | wc -l)" -ge "$job_limit" ]; do wait -n; done
    job_count=$((job_count + 1))
    ( result_file=$(printf '%s/%03d' "$results" "$job_count"); "$@" ) &
}

record() {
    if [ "$2" = pass ]; then
        echo "PASS  $1" >>"$result_file"
    else
        echo "FAIL  $1   (log: $3)" >>"$result_file"
    fi
}

# A testbench passes only if it ran, exited 0, printed no error and ended
# on its own RESULT PASS line.
verdict() {
    local log=$1
    grep -q -E '^(ERROR|%Error|%Fatal)|^(FATAL|ERROR):' "$log" && return 1
    [ "$(grep '^RESULT ' "$log" | tail -n 1 | cut -d' ' -f2)" = PASS ]
}

require() {
    command -v "$1" >/dev/null 2>&1 && return 0
    echo "missing tool: $1"
    return 1
}

# ----------------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------------
run_verilator() {
    local tb=$1; shift
    local dir=$out/verilator/$tb
    local log=$dir/run.log
    rm -rf "$dir"; mkdir -p "$dir"
    if ! require verilator >"$log" 2>&1; then record "verilator $tb" fail "$log"; return; fi
    if timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-ZERODLY \
            -I"$tests" "$@" --top-module "$tb" -Mdir "$dir/obj" -o sim \
            "$tests/$tb.sv" "${models[@]}" >"$dir/build.log" 2>&1 &&
       timeout 600 "$dir/obj/sim" >"$log" 2>&1 && verdict "$log"; then
        record "verilator $tb" pass "$log"
    else
        cat "$dir/build.log" >>"$log" 2>/dev/null
        record "verilator $tb" fail "$log"
    fi
}

run_icarus() {
    local tb=$1; shift
    local dir=$out/icarus/$tb
    local log=$dir/run.log
    rm -rf "$dir"; mkdir -p "$dir"
    if ! require iverilog >"$log" 2>&1 || ! require vvp >>"$log" 2>&1; then
        record "icarus $tb" fail "$log"; return
    fi
    if timeout 600 iverilog -g2012 -I"$tests" "$@" -s "$tb" -o "$dir/sim.vvp" \
            "$tests/$tb.sv" "${models[@]}" >"$dir/build.log" 2>&1 &&
       timeout 600 vvp -n "$dir/sim.vvp" >"$log" 2>&1 && verdict "$log"; then
        record "icarus $tb" pass "$log"
    else
        cat "$dir/build.log" >>"$log" 2>/dev/null
        record "icarus $tb" fail "$log"
    fi
}

# A refused setting passes only when the model's own message appears in the
# log, under each simulator.
run_refused() {
    local case=$1 message=$2
    local dir=$out/refused/$case
    local log=$dir/run.log
    rm -rf "$dir"; mkdir -p "$dir"
    : >"$log"
    local ok=1
    if require verilator >>"$log" 2>&1 &&
       timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-ZERODLY -GCASE="$case" \
            -I"$tests" --top-module tb_dp16kd_refused -Mdir "$dir/obj" -o sim \
            "$tests/tb_dp16kd_refused.sv" "${models[@]}" >>"$dir/build.log" 2>&1; then
        timeout 600 "$dir/obj/sim" >"$dir/verilator.log" 2>&1
        grep -q -F "$message" "$dir/verilator.log" || ok=0
        cat "$dir/verilator.log" >>"$log"
    else
        ok=0
    fi
    if require iverilog >>"$log" 2>&1 &&
       timeout 600 iverilog -g2012 -Ptb_dp16kd_refused.CASE="$case" \
            -I"$tests" -s tb_dp16kd_refused -o "$dir/sim.vvp" \
            "$tests/tb_dp16kd_refused.sv" "${models[@]}" >>"$dir/build.log" 2>&1; then
        timeout 600 vvp -n "$dir/sim.vvp" >"$dir/icarus.log" 2>&1
        grep -q -F "$message" "$dir/icarus.log" || ok=0
        cat "$dir/icarus.log" >>"$log"
    else
        ok=0
    fi
    if [ $ok = 1 ]; then
        record "refused 36-bit setting $case" pass "$log"
    else
        cat "$dir/build.log" >>"$log" 2>/dev/null
        record "refused 36-bit setting $case" fail "$log"
    fi
}

# ----------------------------------------------------------------------------
# Lint of the models
# ----------------------------------------------------------------------------
lint_models() {
    local log=$out/lint/lint.log
    mkdir -p "$out/lint"; : >"$log"
    require verilator >>"$log" 2>&1 || { record "lint models" fail "$log"; return; }
    local ok=1
    for model in "${models[@]}"; do
        local top
        top=$(basename "$model" .sv)
        verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module "$top" "${models[@]}" \
            >>"$log" 2>&1 || ok=0
    done
    [ $ok = 1 ] && record "lint models" pass "$log" || record "lint models" fail "$log"
}

# ----------------------------------------------------------------------------
# Port lists against Yosys
# ----------------------------------------------------------------------------
check_ports() {
    local log=$out/ports/ports.log
    mkdir -p "$out/ports"
    if python3 "$tests/check_ports.py" --out "$out/ports" "${models[@]}" >"$log" 2>&1; then
        record "ports against yosys" pass "$log"
    else
        record "ports against yosys" fail "$log"
    fi
}

# ----------------------------------------------------------------------------
# INITVAL layout against Yosys
# ----------------------------------------------------------------------------
check_initval() {
    local log=$out/init/generate.log
    mkdir -p "$out/init"
    if python3 "$tests/yosys_init.py" --out "$out/init" >"$log" 2>&1; then
        run_verilator tb_dp16kd_init -I"$out/init"
        run_icarus tb_dp16kd_init -I"$out/init"
    else
        record "initval generation" fail "$log"
    fi
}

# ----------------------------------------------------------------------------
# Planted model bugs
# ----------------------------------------------------------------------------
# Each mutant changes one line of a copy of the models, and the check named
# last must fail on it: a testbench by reporting RESULT FAIL, the port check
# by exiting non-zero.
run_mutant() {
    local name=$1 file=$2 before=$3 after=$4 check=$5
    local dir=$out/mutants/$name
    local log=$dir/run.log
    rm -rf "$dir"; mkdir -p "$dir/models"
    cp "${models[@]}" "$dir/models/"
    if ! python3 - "$dir/models/$file" "$before" "$after" >"$log" 2>&1 <<'PY'
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"mutation site found {text.count(before)} times in {path}")
open(path, "w").write(text.replace(before, after))
PY
    then
        record "mutant $name caught by $check" fail "$log"; return
    fi
    local mutated=("$dir"/models/*.sv)
    local caught=0
    if [ "$check" = ports ]; then
        python3 "$tests/check_ports.py" --out "$dir/ports" "${mutated[@]}" >>"$log" 2>&1 || caught=1
    else
        iverilog -g2012 -I"$tests" -s "$check" -o "$dir/sim.vvp" "$tests/$check.sv" "${mutated[@]}" \
            >>"$log" 2>&1 && timeout 600 vvp -n "$dir/sim.vvp" >>"$log" 2>&1
        [ "$(grep '^RESULT ' "$log" | tail -n 1 | cut -d' ' -f2)" = FAIL ] && caught=1
    fi
    if [ $caught = 1 ]; then
        record "mutant $name caught by $check" pass "$log"
    else
        record "mutant $name caught by $check" fail "$log"
    fi
}

# ----------------------------------------------------------------------------
# Test list
# ----------------------------------------------------------------------------
spawn lint_models
spawn check_ports

for tb in tb_iddrx1f tb_oddrx1f tb_delayf tb_delay_forms tb_ehxplll \
          tb_eye_sweep tb_pdpw16kd tb_dp16kd tb_mult18x18d tb_dcca; do
    spawn run_verilator "$tb"
    spawn run_icarus "$tb"
done

spawn check_initval
spawn run_refused 0 "whose halves would differ in latency"
spawn run_refused 1 "OCEA not high in the 36-bit form"

spawn run_mutant iddr_swapped IDDRX1F.sv \
    "    assign Q0 = q0_reg;" "    assign Q0 = q1_reg;" tb_iddrx1f
spawn run_mutant delay_step DELAYF.sv \
    "localparam int TAP_PS  = 25;" "localparam int TAP_PS  = 24;" tb_delayf
spawn run_mutant byte_lanes DP16KD.sv \
    "36:      return address[k / 9];" "36:      return address[3 - k / 9];" tb_pdpw16kd
spawn run_mutant mult_unsigned MULT18X18D.sv \
    "wire signed [18:0] a_operand = {stage_out[0][18] & stage_out[0][17]" \
    "wire signed [18:0] a_operand = {1'b0 & stage_out[0][17]" tb_mult18x18d
spawn run_mutant pll_fine_phase EHXPLLL.sv \
    "1:       return CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0;" \
    "1:       return CLKOS_CPHASE  + CLKOS_FPHASE  / 4.0;" tb_ehxplll
spawn run_mutant port_added ODDRX1F.sv $'    output Q\n);' $'    output Q,\n    input  SET\n);' ports
spawn run_mutant setting_removed DELAYF.sv \
    "    parameter DEL_VALUE = 0;" "    localparam DEL_VALUE = 0;" ports

wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# A job that left no result file counts as failed.
passed=0
failed=0
for index in $(seq 1 "$job_count"); do
    file=$(printf '%s/%03d' "$results" "$index")
    if [ ! -s "$file" ]; then
        echo "FAIL  job $index left no result"
        failed=$((failed + 1))
        continue
    fi
    cat "$file"
    passed=$((passed + $(grep -c '^PASS' "$file")))
    failed=$((failed + $(grep -c '^FAIL' "$file")))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
