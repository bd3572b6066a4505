#!/bin/sh
# ============================================================================
# pnr.sh
# nextpnr-ecp5 place and route of one grade and seed
# ============================================================================
set -u

netlist=$1
lpf=$2
speed=$3
seed=$4
outdir=$5

mkdir -p "$outdir"
# Outputs of an earlier run in the same folder must not stand in for this one.
rm -f "$outdir"/nextpnr.status "$outdir"/ecppack.status "$outdir"/floorplan.status "$outdir"/floorplan.log "$outdir"/figurehead.config \
  "$outdir"/figurehead.bit "$outdir"/report.json "$outdir"/placed.json "$outdir"/ecppack.log

# The static placer runs one worker thread. With several, the first density
# transforms of its cell groups run at once and fill one shared cosine table.
# Run 7's grade-7 seed 3 left run 11's placement of the same netlist at that
# step. Otherwise one thread gives the same placement as eight.
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
  --json "$netlist" --lpf "$lpf" \
  --seed "$seed" --placer static --threads 1 \
  --pre-place "$(dirname "$0")/floorplan.py" \
  --textcfg "$outdir/figurehead.config" \
  --report "$outdir/report.json" --detailed-timing-report \
  --write "$outdir/placed.json" \
  --log "$outdir/nextpnr.log" > "$outdir/nextpnr.out" 2>&1
route_status=$?
echo "$route_status" > "$outdir/nextpnr.status"

# A run that misses timing still writes its configuration, and packing it
# shows that the bitstream would build; the run's status stays nextpnr's.
if [ -s "$outdir/figurehead.config" ]; then
  ecppack --compress "$outdir/figurehead.config" "$outdir/figurehead.bit" > "$outdir/ecppack.log" 2>&1
  echo "$?" > "$outdir/ecppack.status"
else
  echo "no configuration" > "$outdir/ecppack.status"
fi

# The placement regions are checked on the placed netlist, since a region is
# only a constraint on the placer's legalisation and refinement.
if [ -s "$outdir/placed.json" ]; then
  python3 "$(dirname "$0")/check_floorplan.py" "$outdir/placed.json" > "$outdir/floorplan.log" 2>&1
  echo "$?" > "$outdir/floorplan.status"
else
  echo "no placed netlist" > "$outdir/floorplan.status"
fi

exit "$route_status"
