#!/bin/sh
out=${OUT_DIR:?}
views=${VIEWS_DIR:?}
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.rpt

run() {
  method=$1 corner=$2 other=$3 log=$4
  METHOD=$method LIB_CORNER=$corner OTHER=$other OUT_DIR=$out SDC=$SDC TILE_LEF=$views/pe_tile.lef \
    TILE_LIB=$views/pe_tile_$corner.lib TILE_NETLIST=$views/pe_tile.v TILE_SPEF=$views/pe_tile_$corner.spef \
    ARRAY_NETLIST=$views/pe_array.v ARRAY_SPEF=$views/pe_array_$corner.spef \
    $PNR_CMD scripts/boundary_timing.tcl > "$log" 2>&1
  result=$?
  grep -E "^(PASS|FAIL)  " "$log" || echo "FAIL  views_timing_${method}_$corner  no result in $log"
  return $result
}

# The model runs twice at each corner, before and after flat timing, so that each method times the
# worst paths of the other.
status=0
for corner in SS FF; do
  run model $corner "" "$out/model_${corner}_first.log" &&
    cp "$out/model_$corner.tsv" "$out/model_${corner}_first.tsv" &&
    run flat $corner "$out/model_${corner}_first.tsv" "$out/flat_$corner.log" &&
    run model $corner "$out/flat_$corner.tsv" "$out/model_$corner.log" || status=1
done
[ $status -eq 0 ] || exit 1

python3 scripts/boundary_table.py "$out" > "$out/table.txt"
status=$?
cat "$out/table.txt"
exit $status
