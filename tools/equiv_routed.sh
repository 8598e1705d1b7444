#!/bin/sh
# The routed top against its RTL, each tile a box compared at its pins.
set -e
top=$1 routed=$2 block_lef=$3 stages=$4 work=$5
shift 5

mkdir -p "$work/in"
work=$(realpath "$work")
stages=$(realpath "$stages")
rm -f "$work/in/"* "$work/equiv.json"
lib_args=""
for lib in $LIBS_SS; do lib_args="$lib_args --lib $lib"; done

# REFERENCE AND CANDIDATE
${SYNTH_TOOL:-gatesyn} ref --top "$top" $lib_args --blackbox pe_tile --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
PLACED_ODB=$routed BLOCK_LEF=$block_lef CANDIDATE="$work/in/candidate.v" FLOW_DIR=${FLOW_DIR:-flow} \
  ${PNR_TOOL:-laypnr} -exit -no_splash -threads "${THREADS:-4}" tools/equiv_candidate.tcl > "$work/candidate.log" 2>&1

# JOB
# Both clocks, so the control rule is off and glitches on clocks and resets are not looked for;
# the crossings are the sign-off command's. Scan is held off.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  printf "liberty_files: ["
  first=1
  for lib in $LIBS_SS; do
    if [ $first = 1 ]; then first=0; else printf ", "; fi
    printf "%s" "$lib"
  done
  echo "]"
  echo "clock: [core_clk, fab_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  echo "coarse_cells: true"
  echo "mode: replace"
  echo "hints: ['$stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL:-900}"
  echo "report_json: equiv.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work" && ${EQUIV_TOOL:-eqcheck} --config job.yaml
