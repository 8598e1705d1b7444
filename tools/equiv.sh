#!/bin/sh
set -e
top=$1 synth=$2 stages=$3 layout=$4 work=$5
shift 5

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work/rtl/in" "$work/layout/in"
work=$(realpath "$work")
stages=$(realpath "$stages")
rm -f "$work/rtl/in/"* "$work/layout/in/"*
lib_args=""
for lib in $LIBS_SS; do lib_args="$lib_args --lib $lib"; done

# REFERENCES AND CANDIDATES
# The scan outputs are stitched only after placement, so they come off both sides of the second
# proof.
${SYNTH_TOOL:-gatesyn} ref --top "$top" $lib_args --findings "$work/rtl/in/ref.findings" \
  -o "$work/rtl/in/ref.v" "$@" > "$work/rtl/ref.log" 2>&1
cp "$synth" "$work/rtl/in/candidate.v"
${SYNTH_TOOL:-gatesyn} ref --top "$top" $lib_args --remove-port scan_out --findings "$work/layout/in/ref.findings" \
  -o "$work/layout/in/ref.v" "$synth" > "$work/layout/ref.log" 2>&1
PLACED_ODB=$layout CANDIDATE="$work/layout/in/candidate.v" FLOW_DIR=${FLOW_DIR:-flow} \
  ${PNR_TOOL:-laypnr} -exit -no_splash -threads "${THREADS:-4}" tools/equiv_candidate.tcl > "$work/layout/candidate.log" 2>&1

# JOBS
# Two proofs, the RTL against the synthesized netlist under the guidance of the synthesis stages,
# then that netlist against the placed or routed one: the stages do not fit a netlist from the
# layout, and a single proof from the RTL to the placed tile did not finish in 10 minutes. The scan
# enable is held low, so the scan muxes are compared in functional mode.
job() {
  {
    echo "input_paths: [in/ref.v, in/candidate.v]"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    printf "liberty_files: ["
    first=1
    for lib in $LIBS_SS; do
      if [ $first = 1 ]; then first=0; else printf ", "; fi
      printf "%s" "$lib"
    done
    echo "]"
    echo "clock: [core_clk]"
    echo "constants: {scan_en: 0}"
    echo "coarse_cells: true"
    echo "mode: replace"
    if [ -n "$1" ]; then echo "hints: ['$1']"; fi
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL:-900}"
    echo "report_json: equiv.json"
    echo "log_file: equiv.log"
  }
}
job "$stages" > "$work/rtl/job.yaml"
job "" > "$work/layout/job.yaml"

for step in rtl layout; do
  echo "equivalence: $step"
  (cd "$work/$step" && ${EQUIV_TOOL:-eqcheck} --config job.yaml)
done
