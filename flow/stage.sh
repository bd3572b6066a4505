#!/bin/sh
# ============================================================================
# stage.sh
# Run a flow stage only when its inputs' content changed
# ============================================================================
# usage: stage.sh OUTDIR "INPUT FILES" COMMAND...
#
# A fresh clone can meet a kept build/ folder, so file dates
# say nothing. The stage is keyed on a hash of its inputs and command instead.
set -eu

outdir=$1
inputs=$2
shift 2

mkdir -p "$outdir"
key=$( { for file in $inputs; do
           test -f "$file" || { echo "stage: missing input $file" >&2; exit 1; }
           printf '%s\n' "$file"; cat "$file"
         done; printf '%s\n' "$*"; } | sha256sum | cut -c1-16 )

if [ -f "$outdir/.stage-$key" ]; then
  echo "stage $outdir: inputs unchanged ($key), kept"
  exit 0
fi

rm -f "$outdir"/.stage-*
"$@"
touch "$outdir/.stage-$key"
