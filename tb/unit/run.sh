#!/usr/bin/env bash
# Lint the tile sources, then build and run the lane and tile unit testbenches.
# Usage: tb/unit/run.sh [lane|tile]...   (default: both)
#        tb/unit/run.sh mutants         (every mutant must fail its bench)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit"
jobs=${UNIT_JOBS:-2}
mkdir -p "$out"

rtl=(
  "$root/rtl/drnea_pkg.sv"
  "$root/rtl/drnea_clock_gate.sv"
  "$root/sim/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/drnea_lane.sv"
  "$root/rtl/drnea_vstore.sv"
  "$root/rtl/drnea_tile.sv"
)

verilator --lint-only -Wall --top-module drnea_tile "${rtl[@]}"

# build one bench from the given sources into a folder, run it, leave its log beside the folder
run_bench() {
  local bench=$1 build=$2
  shift 2
  rm -rf "$build"
  verilator --binary --timing --assert -Wno-fatal -j "$jobs" \
    --Mdir "$build" --top-module "${bench}_tb" -o "${bench}_tb" \
    "$@" "$root/tb/unit/${bench}_tb.sv" > "$build.build.log" 2>&1 || return 2
  "$build/${bench}_tb" +verilator+seed+${SEED:-1} > "$build.log" 2>&1 || return 1
  grep -q "^${bench}_tb: PASS" "$build.log" || return 1
}

# each mutant: bench, file, sed expression; every one must make its bench fail
mutants=(
  "lane|drnea_lane.sv|s/| result_lsb)/| 1'b1)/"
  "lane|drnea_lane.sv|s/(~triplet\[2\] \& triplet\[1\] \& triplet\[0\])/(~triplet[2] \& triplet[1])/"
  "lane|drnea_lane.sv|s/total\[32\] ^ total\[31\]/total[32]/"
  "tile|drnea_vstore.sv|s/24 +: 24\] = value;/24 +: 24] = element_write[e] ? write_value : value;/"
  "tile|drnea_tile.sv|s/pass_start_delay\[4\];/pass_start_delay[3];/"
  "tile|drnea_tile.sv|s/res_valid <= bc_res_strobe_q;/res_valid <= bc_res_strobe;/"
  "tile|drnea_tile.sv|s/+ {2'b00, tile_id_q}/+ 6'd0/"
  "tile|drnea_tile.sv|s/acc_wb_kind != 2'(WB_NONE) \&\& wb_sat/wb_sat/"
)

status=0
if [ "${1:-}" = mutants ]; then
  for index in "${!mutants[@]}"; do
    IFS='|' read -r bench file expression <<< "${mutants[$index]}"
    folder="$out/mutant_$index"
    rm -rf "$folder"
    mkdir -p "$folder"
    sources=()
    for source in "${rtl[@]}"; do
      cp "$source" "$folder/"
      sources+=("$folder/$(basename "$source")")
    done
    sed -i "$expression" "$folder/$file"
    if cmp -s "$folder/$file" "$(dirname "${rtl[0]}")/$file"; then
      echo "mutant $index ($file): expression did not apply"
      status=1
      continue
    fi
    result=0
    run_bench "$bench" "$folder/build" "${sources[@]}" || result=$?
    case $result in
      0) echo "mutant $index ($file, $expression): SURVIVED"; status=1 ;;
      1) echo "mutant $index ($file): killed by $bench" ;;
      *) echo "mutant $index ($file): build failed, see $folder/build.build.log"; status=1 ;;
    esac
  done
  exit $status
fi

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(lane tile)
fi

for bench in "${benches[@]}"; do
  if run_bench "$bench" "$out/$bench" "${rtl[@]}"; then
    grep -E "^${bench}_tb:" "$out/$bench.log"
  else
    tail -n 20 "$out/$bench.log" "$out/$bench.build.log" 2>/dev/null | tail -n 20
    echo "$bench: FAIL"
    status=1
  fi
done
exit $status
