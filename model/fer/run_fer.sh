#!/bin/sh
# ============================================================================
# run_fer.sh
# Frame error rate sweep over mean SNR, both codes
# ============================================================================
set -eu

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
JOBS=${JOBS:-4}
CHUNKS=${CHUNKS:-150}
CODES=${CODES:-"0 1"}
SNRS=${SNRS:-"18 20 22 24 26 28 30 32 34 36 38"}
OUT=$ROOT/build/model/fer
COMMIT=${COMMIT:-$(git -C "$ROOT" rev-parse --short HEAD)}
export ROOT OUT

rm -rf "$OUT"
mkdir -p "$OUT"
start=$(date +%s)

# one job per code, SNR point and chunk seed; both codes share the seeds
for code in $CODES; do
    for snr in $SNRS; do
        chunk=1
        while [ "$chunk" -le "$CHUNKS" ]; do
            echo "$code $snr $((snr * 1000 + chunk))"
            chunk=$((chunk + 1))
        done
    done
done > "$OUT/jobs.txt"

xargs -P "$JOBS" -n 3 "$ROOT/model/fer/fer_chunk.sh" < "$OUT/jobs.txt"

end=$(date +%s)
python3 "$ROOT/model/fer/fer_table.py" --summaries "$OUT" --seconds $((end - start)) \
    --commit "$COMMIT" --out "$ROOT/runs/fer/fer_table.rst"
