#!/bin/sh
# ============================================================================
# mutants.sh
# Receive-path unit tests run against planted faults
# ============================================================================
# Each fault is one text replacement in a copy of the receive RTL. The unit
# tests must fail on every copy. A replacement that no longer matches exactly
# once stops the script, so a renamed line is noticed rather than skipped.
set -eu

cd "$(dirname "$0")/../../.."

build=${RX_BUILD:-build/rx}/mutants
rm -rf "$build"
mkdir -p "$build"

# name | file under rtl/ | original text | planted text
cat > "$build/faults.txt" <<'EOF'
demap_boundary|demap/soft_demapper.sv|distance_t'(14 * A)|distance_t'(14 * A + 1)
slot_wrap|link/link_framer.sv|slot_sum >= 6'(BANK_SLOTS)|slot_sum > 6'(BANK_SLOTS)
seq_window|link/link_framer.sv|seq_difference != 16'd0 && !seq_difference[15]|seq_difference != 16'd0
header_failures|link/link_framer.sv|header_failures == 2'(HEADER_FAIL_LIMIT - 1)|header_failures == 2'(HEADER_FAIL_LIMIT - 2)
hunt_limit|link/link_framer.sv|HUNT_LIMIT        = 8192|HUNT_LIMIT        = 4000
rank_rotation|rank/branch_rank.sv|{toggled[7:0], toggled[Z-1:8]}|{toggled[Z-9:0], toggled[Z-1:Z-8]}
rank_code|rank/branch_rank.sv|rate_34 <= frame_code == CODE_R34;|rate_34 <= 1'b0;
rank_code_timing|rank/branch_rank.sv|    else if (frame_begin)\n      rate_34|    else if (symbol_valid)\n      rate_34 <= ~rate_34;\n    else if (1'b0)\n      rate_34
rank_third|rank/branch_rank.sv|8'(failed_third[0]) + 8'(failed_third[1]) + 8'(failed_third[2])|8'(failed_third[0]) + 8'(failed_third[1])
deskew_parity|link/link_trainer.sv|{3'b000, base_odd}|4'b0000
bank_address|bank/softbit_bank.sv|{1'b0, read_slot, 3'b000}|{2'b00, read_slot, 2'b00}
combiner_sum|bank/combiner.sv|6'(signed'(bank_b_rd_data|6'(signed'(bank_a_rd_data
stamp_latency|rx/rx_branch.sv|STAMP_LATENCY = 1|STAMP_LATENCY = 3
eye_centre|link/link_trainer.sv|7'({best_start[lane] + best_end[lane], 1'b0})|7'({best_start[lane], 2'b00})
edge_offset|link/link_trainer.sv|localparam int EDGE_OFFSET   = 84;|localparam int EDGE_OFFSET   = 0;
grace_restart|link/link_trainer.sv|if (grace != 0 && !judging && !(|if (1'b0 && !judging && !(
guard_short|link/link_trainer.sv|localparam int GUARD_CYCLES  = 4;|localparam int GUARD_CYCLES  = 1;
grace_short|link/link_trainer.sv|localparam int GRACE_CYCLES  = 8;|localparam int GRACE_CYCLES  = 1;
step_timeout|link/link_trainer.sv|localparam int STEP_TIMEOUT  = 1280;|localparam int STEP_TIMEOUT  = 300;
drop_flag|rx/rx_branch.sv|desc_dropped <= descriptor_push && desc_full;|desc_dropped <= 1'b0;
drop_count|rx/rx_branch.sv|desc_dropped_count <= desc_dropped_count + 1'b1;|desc_dropped_count <= desc_dropped_count;
margin_fold|link/link_trainer.sv|margin      <= pair_margin[0] < pair_margin[1] ?|margin      <= pair_margin[0] > pair_margin[1] ?
status_layout|link/link_trainer.sv|status <= {margin, tap[0], lane_skew[3], lane_skew[2], lane_skew[1], lane_skew[0], passes, state};|status <= {margin, tap[0], lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], passes, state};
short_gap_off|link/link_trainer.sv|assign short_gap_over = glimpsed && |assign short_gap_over = 1'b0 && glimpsed && 
EOF

# Every copy is planted first, so that a replacement that no longer matches
# stops the script before any run. RX_MUTANT_JOBS copies run side by side.
# RX_MUTANTS names a subset, separated by spaces
if [ -n "${RX_MUTANTS:-}" ]; then
  grep -E "^($(echo $RX_MUTANTS | tr ' ' '|'))[|]" "$build/faults.txt" > "$build/selected.txt" || true
  mv "$build/selected.txt" "$build/faults.txt"
fi

while IFS='|' read -r name file original planted; do
  root=$build/$name/rtl
  mkdir -p "$build/$name"
  cp -r rtl "$root"
  python3 - "$root/$file" "$original" "$planted" <<'EOF'
import sys
path, original, planted = (argument.replace("\\n", "\n") for argument in sys.argv[1:4])
text = open(path).read()
count = text.count(original)
if count != 1:
    sys.exit(f"mutants.sh: '{original}' found {count} times in {path}")
open(path, "w").write(text.replace(original, planted))
EOF
done < "$build/faults.txt"

cut -d'|' -f1 "$build/faults.txt" | xargs -P "${RX_MUTANT_JOBS:-1}" -I NAME sh -c '
  if make -s -f tb/unit/rx/rx.mk rx-unit RX_RTL_ROOT="$1/NAME/rtl" RX_BUILD="$1/NAME" > "$1/NAME/run.log" 2>&1; then
    echo survived > "$1/NAME/result"
  else
    echo caught > "$1/NAME/result"
  fi' sh "$build"

survivors=0
while IFS='|' read -r name file original planted; do
  if [ "$(cat "$build/$name/result" 2>/dev/null)" = caught ]; then
    echo "caught   $name: $(grep -m1 -E 'ERROR|FAIL|%Error' "$build/$name/run.log" | cut -c1-110)"
  else
    echo "SURVIVED $name"
    survivors=$((survivors + 1))
  fi
done < "$build/faults.txt"

if [ "$survivors" -ne 0 ]; then
  echo "mutants.sh: $survivors planted faults not caught" >&2
  exit 1
fi
echo "mutants.sh: every planted fault caught"
