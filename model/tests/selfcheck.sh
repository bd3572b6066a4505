#!/bin/sh
# ============================================================================
# selfcheck.sh
# Expect-mode round trip and planted faults for fhcompare
# ============================================================================
set -u

ROOT=${ROOT:-$(cd "$(dirname "$0")/../.." && pwd)}
BIN=$ROOT/build/model/bin
TRACES=$ROOT/build/traces
WORK=$ROOT/build/model/selfcheck
mkdir -p "$WORK"
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "pass $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# ----------------------------------------------------------------------------
# round trip: the observation of an ideal image read back in expect mode
# ----------------------------------------------------------------------------
count=0
for trace in "$TRACES"/*.trace; do
    [ -e "$trace" ] || break
    name=$(basename "$trace" .trace)
    case $name in *_long) continue ;; esac
    count=$((count + 1))
    if "$BIN/fhmodel" --trace "$trace" --out "$WORK/$name.standalone" --observe "$WORK/$name.obs" &&
        "$BIN/fhmodel" --trace "$trace" --observed "$WORK/$name.obs" --out "$WORK/$name.exp" &&
        "$BIN/fhcompare" --observed "$WORK/$name.obs" --expected "$WORK/$name.exp" > "$WORK/$name.cmp"; then
        pass "round trip $name ($(tail -n 1 "$WORK/$name.cmp"))"
    else
        fail "round trip $name"
    fi
done
[ "$count" -gt 0 ] || fail "no traces in $TRACES"

# ----------------------------------------------------------------------------
# planted faults, each must be reported
# ----------------------------------------------------------------------------
plant() {
    base=$WORK/$1
    label=$2
    shift 2
    if [ ! -s "$base.obs" ] || [ ! -s "$base.exp" ]; then
        fail "planted $label (no round trip to plant into)"
        return
    fi
    "$@" < "$base.obs" > "$WORK/planted.obs"
    if cmp -s "$WORK/planted.obs" "$base.obs"; then
        fail "planted $label (edit did not apply)"
    elif "$BIN/fhcompare" --observed "$WORK/planted.obs" --expected "$base.exp" > "$WORK/planted.cmp"; then
        fail "planted $label (not caught)"
    else
        pass "planted $label caught ($(tail -n 1 "$WORK/planted.cmp"))"
    fi
}

# A host action or a partition time is planted before fhmodel runs, because
# the model reads them from the observation.
plant_model() {
    base=$WORK/$1
    trace=$TRACES/$1.trace
    label=$2
    shift 2
    if [ ! -s "$base.obs" ]; then
        fail "planted $label (no round trip to plant into)"
        return
    fi
    "$@" < "$base.obs" > "$WORK/planted.obs"
    if cmp -s "$WORK/planted.obs" "$base.obs"; then
        fail "planted $label (edit did not apply)"
    elif ! "$BIN/fhmodel" --trace "$trace" --observed "$WORK/planted.obs" --out "$WORK/planted.exp"; then
        fail "planted $label (fhmodel failed)"
    elif "$BIN/fhcompare" --observed "$WORK/planted.obs" --expected "$WORK/planted.exp" > "$WORK/planted.cmp"; then
        fail "planted $label (not caught)"
    else
        pass "planted $label caught ($(tail -n 1 "$WORK/planted.cmp"))"
    fi
}

plant fading "payload bit" awk '!done && /^frame [0-9]+ 0 / { n = length($11); c = substr($11, n, 1); \
    $11 = substr($11, 1, n - 1) (c == "0" ? "1" : "0"); done = 1 } { print }'
plant fading "job iterations" awk '!done && /^job / { $6 = ($6 == 8 ? 7 : $6 + 1); done = 1 } { print }'
plant fading "missing retry" awk '!done && /^job [0-9]+ 1 / { done = 1; next } { print }'
plant fading "retry source" awk '!done && /^job [0-9]+ 2 / { $4 = ($4 == 0 ? 1 : 0); done = 1 } { print }'
plant fading "ranking figure" awk '!done && /^desc / { $8 = ($8 == 0 ? 1 : $8 - 1); done = 1 } { print }'
plant fading "slot" awk '!done && /^desc B/ && $4 > 0 { $4 = ($4 + 1) % 21; done = 1 } { print }'
plant crc "missing empty frame" awk '!done && /^frame [0-9]+ 1 / { done = 1; next } { print }'
plant crc "unparsed line" sed '3s/^/x/'

# statistics and capture
plant fading "event iterations" awk '!done && /^event [0-9]+ 0 / { $5 = $5 + 1; done = 1 } { print }'
plant fading "event outcome" awk '!done && /^event [0-9]+ 3 / { $3 = 2; done = 1 } { print }'
plant fading "event syndrome" awk '!done && /^event / && $6 != "-" { $6 = $6 + 1; done = 1 } { print }'
plant fading "missing event" awk '!done && /^event / { done = 1; next } { print }'
plant fading "LLR count" awk '!done && /^llrframe / { $4 = $4 - 8; done = 1 } { print }'
plant fading "LLR total" awk '!done && /^total 0 / && $4 > 0 { $4 = $4 - 1; done = 1 } { print }'
plant fading "codeword total" awk '!done && /^total 2 / && $4 > 0 { $4 = $4 + 1; done = 1 } { print }'
plant fading "window register" awk '/^register HIST_SHIFT\(4\)/ { $3 = "0x00000002" } { print }'
plant dead_a "loss flag" awk '/^register STATS_STATUS/ { $3 = "0x00000000" } { print }'
plant dead_a "LLR loss beyond the bound" awk '!done && /^total 0 / && $4 > 30 { $4 = $4 - 25; done = 1 } { print }'
plant dead_a "LLR total above the count" awk '!done && /^total 0 / { $4 = $4 + 1; done = 1 } { print }'
plant capture "record word" awk '!done && /^record / { c = substr($3, 200, 1); $3 = substr($3, 1, 199) (c == "0" ? "1" : "0") substr($3, 201); done = 1 } { print }'
plant capture "record number" awk '!done && /^record 1 / { $3 = substr($3, 1, 15) "5" substr($3, 17); done = 1 } { print }'
plant capture "record not stored" awk '/^record 7 / { next } /^register CAPTURE_WRITE_INDEX/ { $3 = "0x00000007" } { print }'
plant capture "busy with the writer idle" awk '/^record 2 / { next } /^register CAPTURE_WRITE_INDEX/ { $3 = "0x00000007" } \
    /^event 12016 / { $8 = 1 } /^register CAPTURE_DROPPED_BUSY/ { $3 = "0x00000004" } { print }'
plant capture "busy count" awk '/^register CAPTURE_DROPPED_BUSY/ { $3 = "0x00000002" } { print }'
plant_model capture "window of the image unchanged" awk '/^window 1606920 4 / { $5 = 3 } { print }'
plant_model capture "window change within an LLR frame" awk '/^window 1572360 1 / { $2 = 1420000 } { print }'
plant_model resets "first decode done after the clk_dec reset" awk '/^done 555080 9044 0/ { $2 = 570000 } { print }'
plant_model resets "codeword announced late" awk '/^announce 563400 9045 / { $2 = 570000 } { print }'
plant resets "stale status" awk '/^frame 9045 / { $7 = 1 } { print }'
plant resets "repeated sequence number" awk '{ print } /^frame 9046 / { print }'
plant resets "frame after a clk_dec reset" awk '!done && /^frame 9046 / { done = 1; next } { print }'
plant resets "frame outside the clk_sys window" awk '!done && /^frame 9015 / { done = 1; next } { print }'
plant resets "stale payload" awk '/^frame 9045 / { $11 = "8" substr($11, 2) } { print }'

# code identifiers
plant code_switch "descriptor code" awk '/^desc B 742 / { $5 = 0 } { print }'
plant code_switch "job code" awk '!done && /^job [0-9]+ 0 / && $8 == 1 { $8 = 0; done = 1 } { print }'
plant code_switch "frame code" awk '/^frame 705 / { $8 = 0; $11 = $11 "000000000000" } { print }'
plant code_switch "frame mismatch flag" awk '/^frame 742 / { $9 = 0 } { print }'
plant code_switch "frame no-evidence flag" awk '/^frame 741 / { $10 = 1 } { print }'
plant code_switch "payload length" awk '/^frame 705 / { $11 = $11 "0000" } { print }'
plant code_switch "event code" awk '/^event 705 / { $9 = 0 } { print }'
plant code_switch "weight of the overruled copy" awk '/^event 741 / { $7 = 310 } { print }'

# late copies of announced codewords
plant late_return "empty frame of a late return missing" awk '/^frame 20024 1 / { next } { print }'
plant late_return "late copy sent with data" awk '/^frame 20025 / { line = $0; $2 = 20024; print; $0 = line } { print }'
plant_model dec_late "restart on an announced codeword" awk '/^announce [0-9]+ 64028 0/ { $3 = 64027 } { print }'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
