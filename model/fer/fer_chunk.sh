#!/bin/sh
# ============================================================================
# fer_chunk.sh
# One trace chunk of the FER sweep
# ============================================================================
set -eu

code=$1
snr=$2
seed=$3
name=fer_${code}_${snr}_${seed}
trace=$OUT/$name.trace

"$ROOT/build/model/bin/fhtrace" --settings "$ROOT/tests/cases/fer_long.cfg" \
    --set "code=$code" --set "snr_db=$snr" --set "seed=$seed" --set "name=$name" --out "$trace"
"$ROOT/build/model/bin/fhmodel" --trace "$trace" --out /dev/null --fer "$OUT/$name.sum"
rm -f "$trace"
