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
modulation=${5:-0}

# A's front-end reads every codeword as the next higher modulation, or as
# 64-QAM under 256-QAM
misread=$((modulation == 0 ? 1 : modulation - 1))

case $stream in
    matched)   name=fer_${code}_${snr}_${seed}; extra= ;;
    wrong_a)   name=fer_wrong_a_${code}_${snr}_${seed}; extra="wrong_code_a=0-999999" ;;
    wrong_b)   name=fer_wrong_b_${code}_${snr}_${seed}; extra="wrong_code_b=0-999999" ;;
    mixed)     name=fer_mixed_${code}_${snr}_${seed}; extra="code_switch=$MIXED_RUN" ;;
    misread_a) name=fer_misread_a_${code}_${snr}_${seed}; extra="stuck_mod_a=0-999999:$misread" ;;
    *) echo "fer_chunk.sh: unknown stream $stream" >&2; exit 1 ;;
esac
[ "$modulation" = 0 ] || name=${name}_m$modulation
trace=$OUT/$name.trace

"$ROOT/build/model/bin/fhtrace" --settings "$ROOT/tests/cases/fer_long.cfg" \
    --set "code=$code" --set "modulation=$modulation" --set "snr_db=$snr" --set "seed=$seed" \
    --set "name=$name" ${extra:+--set "$extra"} --out "$trace"
"$ROOT/build/model/bin/fhmodel" --trace "$trace" --out /dev/null --fer "$OUT/$name.sum"
rm -f "$trace"
