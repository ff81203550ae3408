#!/usr/bin/env bash
# The flow's example block for the kit (the platform's gcd), built on this
# machine from the flow's own files, and the flow's KLayout deck on its GDS:
# the rules that a stock block breaks, for flow/scripts/drc_full.py.
# usage: drc_stock.sh FOLDER [CORES]
set -euo pipefail
out=$1
cores=${2:-4}
mkdir -p "$out"
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
  WORK_HOME="$out" NUM_CORES="$cores" > "$out/flow.log" 2>&1 || { tail -20 "$out/flow.log"; exit 1; }
gds="$out/results/asap7/gcd/base/6_final.gds"
test -s "$gds" || { echo "drc_stock: no $gds"; exit 1; }
klayout -b -r "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" -rd in_gds="$gds" \
  -rd report_file="$(cd "$out" && pwd)/gcd.lyrdb" > "$out/drc.log" 2>&1 || { tail -20 "$out/drc.log"; exit 1; }
echo "drc_stock: $(grep -c '<item>' "$out/gcd.lyrdb") markers on the example's GDS ($out/gcd.lyrdb)"
