#!/usr/bin/env bash
# Build the testbench and run every plusargs set. The simulators' commands are in tools/sim.sh.
#   tb/run.sh [RUN...]                Verilator, from the project root into build/tb/
#   tb/run.sh SIMULATOR SEED [RUN...] the same runs in another simulator that tools/sim.sh knows
# RUN is a test name (workload, races, ...); without one, all runs go.
# TB_CASES=DIR takes the vector files from DIR, DUT_FILES="a.sv b.sv" replaces the design's files.
set -u
cd "$(dirname "$0")/.."

runs=(
  "+test=workload"
  "+test=robot18"
  "+test=trees +seed=3"
  "+test=refuse"
  "+test=saturate"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=races"
  "+test=registers +seed=4"
  "+test=reset_mid +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
  "+test=reset_sweep_reg +seed=6"
  "+test=reset_sweep_stream +seed=7"
)

mode=verilator
seed=1
if [ $# -gt 0 ] && tools/sim.sh knows "$1"; then
  mode=$1
  seed=${2:-1}
  shift 2 || shift $#
fi
wanted=("$@")

out=build/tb
mkdir -p "$out/logs"

if [ -n "${DUT_FILES:-}" ]; then
  design=($DUT_FILES)
else
  design=(rtl/drnea_pkg.sv rtl/drnea_ucode_pkg.sv)
  for f in rtl/*.sv; do
    case "$f" in rtl/drnea_pkg.sv|rtl/drnea_ucode_pkg.sv) ;; *) design+=("$f") ;; esac
  done
  for f in sim/*.v sim/*.sv; do
    [ -e "$f" ] && design+=("$f")
  done
fi
files=("${design[@]}" tb/drnea_tb.sv)
for f in "${files[@]}"; do
  [ -e "$f" ] || { echo "missing source $f"; exit 2; }
done
printf '%s\n' "${files[@]}" > "$out/files.f"

extra=()
[ -n "${TB_CASES:-}" ] && extra+=("+cases=$TB_CASES")

tools/sim.sh build $mode "$out" "$out/files.f" drnea_tb || exit 2

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ +/,/g; s/+//g')
  test=$(echo "$run" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [ ${#wanted[@]} -gt 0 ] && ! printf '%s\n' "${wanted[@]}" | grep -qx "$test"; then
    continue
  fi
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  limit=300
  [ $mode = verilator ] || limit=1800
  timeout $limit tools/sim.sh run $mode "$out" "$out/files.f" drnea_tb "$seed" $run "${extra[@]}" +period_ns=1 > "$log" 2>&1
  rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^\[.*\] ERROR' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-58s %s %6.1f s  rc %d  %s\n' "$name" "$verdict" "$seconds" "$rc" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'total %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
