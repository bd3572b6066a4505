#!/bin/bash
# ============================================================================
# remove_gate.sh
# Runs a reset trace on a copy of the RTL without one gate
# ============================================================================
# usage: runs/resets/remove_gate.sh NAME
# The copy and the build go to build/remove_gate/NAME, and the run's log
# ends in build/remove_gate/NAME/tb/runs/TRACE/log.txt. The capture gates
# run capture_resets, the status write and blank payload dec_announce, the
# others reset_edges.
set -u

name=${1:-}
root=build/remove_gate/$name
trace=reset_edges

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
  framer_aligned)
    edits=(rtl/link/link_framer.sv
           "      if (!aligned) begin" "      if (1'b0) begin") ;;
  framer_reset)
    edits=(rtl/link/link_framer.sv
           "    if (reset) begin
      state           <= HUNT;" "    if (1'b0) begin
      state           <= HUNT;") ;;
  framer_both)
    edits=(rtl/link/link_framer.sv
           "      if (!aligned) begin" "      if (1'b0) begin"
           "    if (reset) begin
      state           <= HUNT;" "    if (1'b0) begin
      state           <= HUNT;") ;;
  capture_offer)
    trace=capture_resets
    edits=(rtl/sched/scheduler.sv
           "final_valid && final_at_cutoff && final_failed && !reset;" "final_valid && final_at_cutoff && final_failed;"
           rtl/capture/capture_stage.sv
           "capture_enable && !stage_busy && !dec_reset;" "capture_enable && !stage_busy;") ;;
  capture_offer_scheduler)
    trace=capture_resets
    edits=(rtl/sched/scheduler.sv
           "final_valid && final_at_cutoff && final_failed && !reset;" "final_valid && final_at_cutoff && final_failed;") ;;
  capture_offer_stage)
    trace=capture_resets
    edits=(rtl/capture/capture_stage.sv
           "capture_enable && !stage_busy && !dec_reset;" "capture_enable && !stage_busy;") ;;
  capture_enable)
    trace=capture_resets
    edits=(rtl/hyperram/hyperram_controller.sv
           "assign capture_enable = control_enable && hram_ready;" "assign capture_enable = control_enable;") ;;
  writer_ready)
    trace=capture_resets
    edits=(rtl/hyperram/capture_writer.sv
           "if (!hram_ready || ring_full) begin" "if (ring_full) begin") ;;
  writer_reset)
    trace=capture_resets
    edits=(rtl/hyperram/capture_writer.sv
           "step          <= '0;" "step          <= '0; if (1'b0)") ;;
  writer_both)
    trace=capture_resets
    edits=(rtl/hyperram/capture_writer.sv
           "if (!hram_ready || ring_full) begin" "if (ring_full) begin"
           "step          <= '0;" "step          <= '0; if (1'b0)") ;;
  status_dispatch)
    trace=dec_announce
    edits=(rtl/sched/scheduler.sv
           "assign initial_status = push_data;"
           "assign initial_status = state == S_DISPATCH && !word_job_pushed && !done_known;") ;;
  frame_blank)
    trace=dec_announce
    edits=(rtl/output/output_framer.sv
           "blank         <= frame.empty || status_read_data.attempts == 4'd0;" "blank         <= frame.empty;") ;;
  *)
    echo "remove_gate: unknown gate '$name'"
    echo "gates: qspi_arm host_command rmw_port rmw_request rmw_both desc_pop capture_offer"
    echo "       capture_offer_scheduler capture_offer_stage capture_enable writer_ready writer_reset writer_both"
    echo "       framer_aligned framer_reset framer_both status_dispatch frame_blank"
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
  count=$(OLD=$word perl -0ne '$n = () = /\Q$ENV{OLD}\E/g; print $n' "$file")
  if [ "$count" != 1 ]; then
    echo "remove_gate: '$word' found $count times in $file, expected once"
    exit 1
  fi
  OLD=$word NEW=$new perl -0pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$file"
  NEW=$new perl -0ne 'exit(index($_, $ENV{NEW}) < 0)' "$file" || { echo "remove_gate: edit of $file not applied"; exit 1; }
  index=$((index + 2))
done
diff -r rtl "$root/rtl" > "$root/gate.diff"

sources="$(grep -v '^#' rtl/files.f | sed "s|^rtl/|$root/rtl/|" | tr '\n' ' ') $(ls sim/primitives/*.sv | tr '\n' ' ')"
make -f Makefile tb-build TB_DIR="$root/tb" TB_RTL="$sources" > "$root/build.log" 2>&1 ||
  { echo "remove_gate: build failed, see $root/build.log"; exit 1; }

echo $trace > "$root/list.txt"
TB_JOBS=1 make -f Makefile tb-short TB_DIR="$root/tb" TB_CI_LIST="$root/list.txt" TB_RTL="$sources" \
  > "$root/run.log" 2>&1
status=$?
cat "$root/gate.diff"
tail -1 "$root/run.log"
grep -E '^(FAIL|     )' "$root/tb/runs/$trace/log.txt" | head -30
# A removed gate that leaves the trace passing is the result to report.
[ $status -ne 0 ] && echo "remove_gate $name: $trace failed" || echo "remove_gate $name: $trace passed"
