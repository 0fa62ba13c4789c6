#!/usr/bin/env bash
# Hand mutants of the lane and the tile: each one, applied to a copy of the sources, must make its bench
# fail. The benches themselves run from tb/unit/run_units.sh.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit/mutants"
sim=$root/tools/unit_sim.sh
mkdir -p "$out"

rtl=(
  "$root/rtl/drnea_pkg.sv"
  "$root/rtl/drnea_clock_gate.sv"
  "$root/sim/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/drnea_lane.sv"
  "$root/rtl/drnea_vstore.sv"
  "$root/rtl/drnea_tile.sv"
)

# bench, its plusargs, file, sed expression
mutants=(
  "lane_tb||drnea_lane.sv|s/| result_lsb)/| 1'b1)/"
  "lane_tb||drnea_lane.sv|s/(~triplet\[2\] \& triplet\[1\] \& triplet\[0\])/(~triplet[2] \& triplet[1])/"
  "lane_tb||drnea_lane.sv|s/total\[32\] ^ total\[31\]/total[32]/"
  "tile_tb||drnea_vstore.sv|s/24 +: 24\] = value;/24 +: 24] = element_write[e] ? write_value : value;/"
  "tile_tb||drnea_tile.sv|s/pass_start_delay\[4\];/pass_start_delay[3];/"
  "tile_tb||drnea_tile.sv|s/+ {2'b00, tile_id_q}/+ 6'd0/"
  "tile_tb||drnea_tile.sv|s/acc_wb_kind != 2'(WB_NONE) \&\& wb_sat/wb_sat/"
  "tile_prog_tb|+test=program +seed=1|drnea_lane.sv|s/(product_valid | ~rst_n)/(product_valid | rst_n)/"
  "tile_prog_tb|+test=program +seed=1|drnea_tile.sv|s/clk_en_q <= 1'b0;/clk_en_q <= 1'b1;/"
  "tile_prog_tb|+test=program +seed=1|drnea_vstore.sv|s/wr_elem\[k\*3 +: 3\] == 3'(e)/wr_elem[k*3 +: 3] == 3'(e ^ (n == 5 ? 2 : 0))/"
  "tile_prog_tb|+test=stops +seed=3|drnea_tile.sv|s/(fin_valid | ~rst_n_q)/(1'b1)/"
)

status=0
for index in "${!mutants[@]}"; do
  IFS='|' read -r bench plusargs file expression <<< "${mutants[$index]}"
  folder="$out/$index"
  rm -rf "$folder"
  mkdir -p "$folder"
  sources=()
  for source in "${rtl[@]}"; do
    cp "$source" "$folder/"
    sources+=("$folder/$(basename "$source")")
  done
  sed -i "$expression" "$folder/$file"
  if cmp -s "$folder/$file" "$root/rtl/$file"; then
    echo "mutant $index ($file): expression did not apply"
    status=1
    continue
  fi
  if ! "$sim" build "$folder" "$bench" "${sources[@]}" "$root/tb/unit/$bench.sv"; then
    echo "mutant $index ($file): build failed, see $folder/build.log"
    status=1
    continue
  fi
  "$sim" run "$folder" "$folder/run.log" 1 $plusargs +period_ns=1
  if [ $? -ne 124 ] && grep -q "^$bench: [0-9]* checks, 0 errors\$" "$folder/run.log" \
      && ! grep -q '%Error\|FAIL\|ERROR' "$folder/run.log"; then
    echo "mutant $index ($file, $expression): SURVIVED"
    status=1
  else
    echo "mutant $index ($file): killed by $bench"
  fi
done
exit $status
