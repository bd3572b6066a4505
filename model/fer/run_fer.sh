#!/bin/sh
# ============================================================================
# run_fer.sh
# Frame error rate sweep over mean SNR, both codes
# ============================================================================
set -eu

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
JOBS=${JOBS:-4}
CHUNKS=${CHUNKS:-150}
STREAM_CHUNKS=${STREAM_CHUNKS:-50}
MIXED_RUN=${MIXED_RUN:-3}
CODES=${CODES:-"0 1"}
SNRS=${SNRS:-"18 20 22 24 26 28 30 32 34 36 38"}
OUT=${OUT:-$ROOT/build/model/fer}
TABLE=${TABLE:-$ROOT/runs/fer/fer_table.rst}
COMMIT=${COMMIT:-$(git -C "$ROOT" rev-parse --short HEAD)}
export ROOT OUT MIXED_RUN

if [ "$STREAM_CHUNKS" -lt 1 ] || [ "$STREAM_CHUNKS" -gt "$CHUNKS" ]; then
    echo "run_fer.sh: STREAM_CHUNKS must lie in 1..CHUNKS" >&2
    exit 1
fi

rm -rf "$OUT"
mkdir -p "$OUT"
start=$(date +%s)

# Matched streams get one job per code, SNR point and chunk seed, and both
# codes share the seeds. The wrong-identifier and mixed streams reuse the
# first STREAM_CHUNKS seeds of each point.
for code in $CODES; do
    for snr in $SNRS; do
        chunk=1
        while [ "$chunk" -le "$CHUNKS" ]; do
            seed=$((snr * 1000 + chunk))
            echo "$code $snr $seed"
            if [ "$chunk" -le "$STREAM_CHUNKS" ]; then
                echo "$code $snr $seed wrong_a"
                echo "$code $snr $seed wrong_b"
                [ "$code" = 0 ] && echo "$code $snr $seed mixed"
            fi
            chunk=$((chunk + 1))
        done
    done
done > "$OUT/jobs.txt"

xargs -P "$JOBS" -L 1 "$ROOT/model/fer/fer_chunk.sh" < "$OUT/jobs.txt"

end=$(date +%s)
python3 "$ROOT/model/fer/fer_table.py" --summaries "$OUT" --seconds $((end - start)) \
    --commit "$COMMIT" --mixed-run "$MIXED_RUN" --out "$TABLE"
