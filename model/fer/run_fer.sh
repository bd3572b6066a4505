#!/bin/sh
# ============================================================================
# run_fer.sh
# Frame error rate sweep over mean SNR, both codes, every modulation
# ============================================================================
set -eu

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
JOBS=${JOBS:-4}
CHUNKS=${CHUNKS:-150}
STREAM_CHUNKS=${STREAM_CHUNKS:-50}
MIXED_RUN=${MIXED_RUN:-3}
CODES=${CODES:-"0 1"}
MODULATIONS=${MODULATIONS:-"0 1 2 3"}
SNRS_0=${SNRS_0:-${SNRS:-"18 20 22 24 26 28 30 32 34 36 38"}}
SNRS_1=${SNRS_1:-"12 14 16 18 20 22 24 26 28 30 32"}
SNRS_2=${SNRS_2:-"6 8 10 12 14 16 18 20 22 24 26"}
SNRS_3=${SNRS_3:-"0 2 4 6 8 10 12 14 16 18 20"}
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

# Matched streams get one job per modulation, code, SNR point and chunk
# seed, and both codes share the seeds. The other streams reuse the first
# STREAM_CHUNKS seeds of each point: A's modulation misread at every
# modulation, and the wrong identifiers and mixed codes at 256-QAM.
for modulation in $MODULATIONS; do
    case $modulation in
        0) snrs=$SNRS_0 ;;
        1) snrs=$SNRS_1 ;;
        2) snrs=$SNRS_2 ;;
        3) snrs=$SNRS_3 ;;
        *) echo "run_fer.sh: unknown modulation $modulation" >&2; exit 1 ;;
    esac
    for code in $CODES; do
        for snr in $snrs; do
            chunk=1
            while [ "$chunk" -le "$CHUNKS" ]; do
                seed=$((snr * 1000 + chunk))
                echo "$code $snr $seed matched $modulation"
                if [ "$chunk" -le "$STREAM_CHUNKS" ]; then
                    echo "$code $snr $seed misread_a $modulation"
                    if [ "$modulation" = 0 ]; then
                        echo "$code $snr $seed wrong_a 0"
                        echo "$code $snr $seed wrong_b 0"
                        [ "$code" = 0 ] && echo "$code $snr $seed mixed 0"
                    fi
                fi
                chunk=$((chunk + 1))
            done
        done
    done
done > "$OUT/jobs.txt"

xargs -P "$JOBS" -L 1 "$ROOT/model/fer/fer_chunk.sh" < "$OUT/jobs.txt"

end=$(date +%s)
python3 "$ROOT/model/fer/fer_table.py" --summaries "$OUT" --seconds $((end - start)) \
    --commit "$COMMIT" --mixed-run "$MIXED_RUN" --out "$TABLE"
