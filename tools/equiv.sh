#!/usr/bin/env bash
# equiv.sh TOP BUILD_DIR WORK_DIR "LIBS" "RTL FILES"
# The equivalence tool refuses paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
set -euo pipefail
top=$1; build=$2; work=$3; libs=$4; rtl=$5
mkdir -p "$work"
work=$(readlink -f "$work")
mkdir -p "$work/in"
root=$(pwd)

lib_list=()
lib_args=()
for lib in $libs; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) zcat "$lib" > "$work/in/$name" ;;
    *) cp "$lib" "$work/in/$name" ;;
  esac
  lib_list+=("'in/$name'")
  lib_args+=(--lib "$work/in/$name")
done

# reference without the scan ports, which the RTL ties off and the layout stitches
rtl_abs=()
for f in $rtl; do rtl_abs+=("$root/$f"); done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" "${rtl_abs[@]}" > "$work/ref.log" 2>&1

# the netlist without the scan outputs, whose drivers the reference lacks
python3 - "$root/$build/placed.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*output\s+\[1:0\]\s+scan_out;", "\n wire [1:0] scan_out;", text)
text = re.sub(r"scan_out,", "", text, count=1)
open(sys.argv[2], "w").write(text)
PY

libs_yaml=$(IFS=,; echo "${lib_list[*]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs_yaml]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
budget_wall_s: 900
report_json: 'report.json'
JOB

cd "$work"
if eqcheck --config job.yaml > equiv.log 2>&1; then
  touch pass
  tail -3 equiv.log
else
  status=$?
  tail -20 equiv.log
  echo "equivalence: exit $status (only 0 passes)"
  exit 1
fi
