#!/bin/bash
# ============================================================================
# remove_gate.sh
# Runs reset_edges on a copy of the RTL without one gate
# ============================================================================
# usage: runs/resets/remove_gate.sh NAME
# The copy and the build go to build/remove_gate/NAME, and the run's log
# ends in build/remove_gate/NAME/runs/reset_edges/log.txt.
set -u

name=${1:-}
root=build/remove_gate/$name

# gate edits: file, then pairs of text to replace and replacement
case "$name" in
  qspi_arm)
    edits=(rtl/host/qspi_target.sv
           "armed        <= select_n_sample;" "armed        <= 1'b1;") ;;
  host_command)
    edits=(rtl/hyperram/hyperram_controller.sv
           "command_valid && !host_pending && hram_ready;" "command_valid && !host_pending;") ;;
  rmw_port)
    edits=(rtl/hyperram/hyperram_controller.sv
           "assign rmw_ready = hram_ready && !stats_pending && !sys_reset;" "assign rmw_ready = !stats_pending;") ;;
  rmw_request)
    edits=(rtl/stats/statistics.sv
           "engine_state == ENGINE_IDLE && !sys_reset && hram_ready" "engine_state == ENGINE_IDLE") ;;
  rmw_both)
    edits=(rtl/hyperram/hyperram_controller.sv
           "assign rmw_ready = hram_ready && !stats_pending && !sys_reset;" "assign rmw_ready = !stats_pending;"
           rtl/stats/statistics.sv
           "engine_state == ENGINE_IDLE && !sys_reset && hram_ready" "engine_state == ENGINE_IDLE") ;;
  desc_pop)
    edits=(rtl/sched/scheduler.sv
           "assign desc_pop_a = desc_valid_a && !held_a && !reset;" "assign desc_pop_a = desc_valid_a && !held_a;"
           "assign desc_pop_b = desc_valid_b && !held_b && !reset;" "assign desc_pop_b = desc_valid_b && !held_b;"
           rtl/common/async_fifo.sv
           "assign read_valid = write_gray_at_read != read_gray && !read_reset;"
           "assign read_valid = write_gray_at_read != read_gray;"
           "if (read_reset)" "if (1'b0)") ;;
  capture_offer)
    edits=(rtl/sched/scheduler.sv
           "final_valid && final_at_cutoff && final_failed && !reset;" "final_valid && final_at_cutoff && final_failed;"
           rtl/capture/capture_stage.sv
           "capture_enable && !stage_busy && !dec_reset;" "capture_enable && !stage_busy;") ;;
  *)
    echo "remove_gate: unknown gate '$name'"
    echo "gates: qspi_arm host_command rmw_port rmw_request rmw_both desc_pop capture_offer"
    exit 2 ;;
esac

rm -rf "$root"
mkdir -p "$root"
cp -r rtl "$root/rtl"

# Every edit must change its file exactly once, or the run means nothing.
file=
index=0
while [ $index -lt ${#edits[@]} ]; do
  word=${edits[$index]}
  case "$word" in
    rtl/*.sv)
      file=$root/$word
      index=$((index + 1))
      continue ;;
  esac
  new=${edits[$((index + 1))]}
  count=$(grep -cF -- "$word" "$file")
  if [ "$count" != 1 ]; then
    echo "remove_gate: '$word' found $count times in $file, expected once"
    exit 1
  fi
  OLD=$word NEW=$new perl -0pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$file"
  grep -qF -- "$new" "$file" || { echo "remove_gate: edit of $file not applied"; exit 1; }
  index=$((index + 2))
done
diff -r rtl "$root/rtl" > "$root/gate.diff"

sources="$(grep -v '^#' rtl/files.f | sed "s|^rtl/|$root/rtl/|" | tr '\n' ' ') $(ls sim/primitives/*.sv | tr '\n' ' ')"
make -f Makefile tb-build TB_DIR="$root/tb" TB_RTL="$sources" > "$root/build.log" 2>&1 ||
  { echo "remove_gate: build failed, see $root/build.log"; exit 1; }

echo reset_edges > "$root/list.txt"
TB_JOBS=1 make -f Makefile tb-short TB_DIR="$root/tb" TB_CI_LIST="$root/list.txt" TB_RTL="$sources" \
  > "$root/run.log" 2>&1
status=$?
cat "$root/gate.diff"
tail -1 "$root/run.log"
grep -E '^(FAIL|     )' "$root/tb/runs/reset_edges/log.txt" | head -30
# A removed gate that leaves the trace passing is the result to report.
[ $status -ne 0 ] && echo "remove_gate $name: reset_edges failed" || echo "remove_gate $name: reset_edges passed"
