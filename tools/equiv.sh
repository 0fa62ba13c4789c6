#!/usr/bin/env bash
# equiv.sh TOP BUILD_DIR WORK_DIR "LIBS" "RTL FILES" ["MACRO LIBS" "BLOCKS"]
# The equivalence tool refuses paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below. Memories are the cells of their libraries and hardened
# blocks are black boxes, compared at their pins. Clocks and resets are those of designs/TOP.json: with
# more than one clock the job has control_rule off, so glitches and crossings go unchecked, and the run
# starts from the asynchronous resets. Where synthesis inferred clock gates (CLOCK_GATE_CELL), a gate
# may stand for its registers' enable, and the synthesis stages are the hints. EQUIV_THREADS and
# EQUIV_BUDGET set the tool's threads and wall-clock budget in seconds.
set -euo pipefail
top=$1; build=$2; work=$3; libs=$4; rtl=$5; macro_libs=${6:-}; blocks=${7:-}
mkdir -p "$work"
work=$(readlink -f "$work")
mkdir -p "$work/in"
root=$(pwd)

lib_list=()
lib_args=()
for lib in $libs $macro_libs; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) zcat "$lib" > "$work/in/$name" ;;
    *) cp "$lib" "$work/in/$name" ;;
  esac
  lib_list+=("'in/$name'")
  lib_args+=(--lib "$work/in/$name")
done

box_args=()
for block in $blocks; do
  box_args+=(--blackbox "$block")
done

# clocks, and the asynchronous resets held at their active level
design=$(python3 - "designs/$top.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
ports = [clock["port"] for clock in design["clocks"]]
if not ports:
    sys.exit("no clocks in " + sys.argv[1])
resets = [design["reset"]] + (design.get("more_resets") or [])
held = ["%s: %d" % (reset["port"], reset["active"] == "high") for reset in resets if reset and not reset["sync"]]
print("clock: [%s]" % ", ".join("'%s'" % port for port in ports))
if len(ports) > 1:
    print("control_rule: off")
if held:
    print("reset: {%s}" % ", ".join(held))
    print("reset_cycles: 20")
PY
)

# gates that synthesis made from enables, with its stages as hints
gating=""
if [ -n "${CLOCK_GATE_CELL:-}" ]; then
  rm -rf "$work/in/st"
  cp -r "$root/$build/synth_stages" "$work/in/st"
  gating="clock_gates: as_enables
hints: ['in/st']"
fi

# reference without the scan ports, which the RTL ties off and the layout stitches
rtl_abs=()
for f in $rtl; do rtl_abs+=("$root/$f"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out --findings "$work/findings.txt" \
  -o "$work/in/ref.v" "${rtl_abs[@]}" > "$work/ref.log" 2>&1

# an x of the reference, such as a read past the end of an array, may be any value in the netlist
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
fi

# the netlist without the scan outputs, whose drivers the reference lacks
python3 - "$root/$build/placed.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) != len(ports) - 1:
    sys.exit("no scan_out in the port list of " + sys.argv[1])
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\n\s*output\s+(\[\d+:0\]\s+)?scan_out;", lambda m: "\n wire " + (m.group(1) or "") + "scan_out;",
                      text, count=1)
if count != 1:
    sys.exit("no scan_out declaration in " + sys.argv[1])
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
golden_x: $golden_x
coarse_cells: true
$design
$gating
constants: {scan_en: 0}
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET:-900}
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
