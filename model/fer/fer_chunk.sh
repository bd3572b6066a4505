#!/bin/sh
# ============================================================================
# fer_chunk.sh
# One trace chunk of the FER sweep
# ============================================================================
set -eu

code=$1
snr=$2
seed=$3
stream=${4:-matched}

case $stream in
    matched) name=fer_${code}_${snr}_${seed}; extra= ;;
    wrong_a) name=fer_wrong_a_${code}_${snr}_${seed}; extra="wrong_code_a=0-999999" ;;
    wrong_b) name=fer_wrong_b_${code}_${snr}_${seed}; extra="wrong_code_b=0-999999" ;;
    mixed)   name=fer_mixed_${code}_${snr}_${seed}; extra="code_switch=$MIXED_RUN" ;;
    *) echo "fer_chunk.sh: unknown stream $stream" >&2; exit 1 ;;
esac
trace=$OUT/$name.trace

"$ROOT/build/model/bin/fhtrace" --settings "$ROOT/tests/cases/fer_long.cfg" \
    --set "code=$code" --set "snr_db=$snr" --set "seed=$seed" --set "name=$name" \
    ${extra:+--set "$extra"} --out "$trace"
"$ROOT/build/model/bin/fhmodel" --trace "$trace" --out /dev/null --fer "$OUT/$name.sum"
rm -f "$trace"
