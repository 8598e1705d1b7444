#!/bin/sh
# Flat timing of both levels in both modes at SS and FF. Before routing each level's parasitics are
# first estimated from its placement.
out=${OUT_DIR:?}
mkdir -p "$out"
status=0

if [ "$ROUTED" != 1 ]; then
  DB=$TILE_DB SPEF_OUT=$out/pe_tile.est.spef $PNR_CMD scripts/estimate_spef.tcl > "$out/estimate_pe_tile.log" 2>&1 &&
  DB=$ARRAY_DB SPEF_OUT=$out/pe_array.est.spef $PNR_CMD scripts/estimate_spef.tcl > "$out/estimate_pe_array.log" 2>&1 || {
    echo "FAIL  own_flat_timing  no parasitic estimates: see $out/estimate_*.log"
    exit 1
  }
fi

for mode in func shift; do
  for corner in SS FF; do
    if [ "$ROUTED" = 1 ]; then
      eval tile_spef=\$TILE_SPEF_$corner
      eval array_spef=\$ARRAY_SPEF_$corner
    else
      tile_spef=$out/pe_tile.est.spef
      array_spef=$out/pe_array.est.spef
    fi
    log=$out/flat_${mode}_$corner.log
    MODE=$mode LIB_CORNER=$corner SDC=constraints/pe_array.$mode.sdc TILE_SPEF=$tile_spef ARRAY_SPEF=$array_spef \
      PROPAGATED=$ROUTED $PNR_CMD scripts/flat_timing.tcl > "$log" 2>&1 || status=1
    grep -E "^(PASS|FAIL)  " "$log" || {
      echo "FAIL  own_flat_${mode}_$corner  no result in $log"
      status=1
    }
  done
done
exit $status
