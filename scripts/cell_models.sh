#!/bin/sh
# Writes one Verilog file with the kit's cell models for every threshold flavour that the
# netlists use. The kit ships models for the RVT names only; the LVT and SLVT cells have the
# same logic, so their modules are copies under the other names.
set -e
out=$1
models=${PLATFORM_DIR:?}/verilog/stdcell
files="$models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $models/asap7sc7p5t_OA_RVT_TT_201020.v $models/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $models/empty.v"
for file in $files; do
  [ -r "$file" ] || { echo "missing cell models: $file" >&2; exit 1; }
done

mkdir -p "$(dirname "$out")"
cat $files > "$out.new"

# User primitives are defined once, so the copies leave them out.
for flavour in L SL; do
  awk -v flavour="$flavour" '
    /^[ \t]*primitive/ { skip = 1 }
    !skip { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print }
    /^[ \t]*endprimitive/ { skip = 0 }
  ' $files >> "$out.new"
done
mv "$out.new" "$out"
