#!/bin/bash
# ============================================================================
# run_test.sh
# The CI set in three independent groups, side by side
# ============================================================================
# usage: run_test.sh MAKE
#
# The groups share no build folder: the simulation group builds the model
# and the benches under build/, the implementation group the netlist under
# build/synth, and the planted faults copy the tree into build/mutants and
# build there. Each group runs its stages in order and stops at its first
# failure. Every group's log is printed when all have ended, and the run
# fails if any group failed or left no status.
set -u

make_command=${1:-make}
log_dir=build/test
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.status

declare -A stages=(
  [simulation]="lint model-test evidence-check unit-test tb-short"
  [implementation]="crossings-test synth pack check-pins bram-halves"
  [mutants]="mutants"
)

for group in simulation implementation mutants; do
  (
    start=$(date +%s)
    status=0
    for stage in ${stages[$group]}; do
      stage_start=$(date +%s)
      # The unit benches build in folders of their own and run four at a time.
      jobs=""
      [ "$stage" = unit-test ] && jobs="-j4"
      if ! $make_command --no-print-directory $jobs "$stage"; then
        echo "run_test: stage $stage failed"
        status=1
        break
      fi
      echo "run_test: stage $stage passed in $(( $(date +%s) - stage_start )) s"
    done
    echo "run_test: group $group ended in $(( $(date +%s) - start )) s"
    echo "$status" > "$log_dir/$group.status"
  ) > "$log_dir/$group.log" 2>&1 &
done
wait

failed=0
for group in simulation implementation mutants; do
  echo "==== $group"
  cat "$log_dir/$group.log"
  if [ "$(cat "$log_dir/$group.status" 2>/dev/null)" != "0" ]; then
    echo "run_test: group $group failed"
    failed=1
  fi
done
for group in simulation implementation mutants; do
  grep -h "^run_test: stage .* in \|^run_test: group .* ended" "$log_dir/$group.log"
done
exit "$failed"
