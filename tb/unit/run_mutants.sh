#!/usr/bin/env bash
# Hand mutants of the lane, the tile, the sequencer, the state unit, the coefficient bank and the broadcast:
# each one, applied to a copy of its file, must make its bench fail, and fail on the named check where the
# list gives one. A mutant builds on the build of its bench in build/unit (tb/unit/run_units.sh), with the
# copy in place of the file, and fails where that build is missing or stale.
# tb/unit/run_mutants.sh [BENCH|NAME...] runs the mutants of the named benches, and the named mutants, only;
# with --list first it prints their names and benches instead. Every mutant has its own folder, so that several runs
# can go side by side.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out="$root/build/unit/mutants"
sim=$root/tools/unit_sim.sh
mkdir -p "$out"

names=()
benches=()
plusargs_of=()
files=()
expressions=()
messages=()

# name, bench, plusargs, file, sed expression, the check it must fail on (optional)
mutant() {
  names+=("$1")
  benches+=("$2")
  plusargs_of+=("$3")
  files+=("$4")
  expressions+=("$5")
  messages+=("${6:-}")
}

# lane and tile
mutant lane_lsb lane_tb "" drnea_lane.sv "s/| result_lsb)/| 1'b1)/"
mutant lane_booth_two lane_tb "" drnea_lane.sv \
  "s/(~triplet\[2\] \& triplet\[1\] \& triplet\[0\])/(~triplet[2] \& triplet[1])/"
mutant lane_overflow lane_tb "" drnea_lane.sv "s/total\[32\] ^ total\[31\]/total[32]/"
mutant vstore_forward tile_tb "" drnea_vstore.sv \
  "s/24 +: 24\] = value;/24 +: 24] = element_write[e] ? write_value : value;/"
mutant tile_pass_start tile_tb "" drnea_tile.sv "s/pass_start_delay\[4\];/pass_start_delay[3];/"
mutant tile_id tile_tb "" drnea_tile.sv "s/+ {2'b00, tile_id_q}/+ 6'd0/"
mutant tile_sat_kind tile_tb "" drnea_tile.sv "s/acc_wb_kind != 2'(WB_NONE) \&\& wb_sat/wb_sat/"
mutant lane_product_reset tile_prog_tb "+test=program +seed=1" drnea_lane.sv \
  "s/(product_valid | ~rst_n)/(product_valid | rst_n)/"
mutant tile_clk_en_reset tile_prog_tb "+test=program +seed=1" drnea_tile.sv "s/clk_en_q <= 1'b0;/clk_en_q <= 1'b1;/"
mutant vstore_two_writers tile_prog_tb "+test=program +seed=1" drnea_vstore.sv \
  "s/wr_elem\[k\*3 +: 3\] == 3'(e)/wr_elem[k*3 +: 3] == 3'(e ^ (n == 5 ? 2 : 0))/"
mutant tile_fin_gate tile_prog_tb "+test=stops +seed=3" drnea_tile.sv "s/(fin_valid | ~rst_n_q)/(1'b1)/"

# sequencer gates: reset term dropped, test enable off, enable stuck high or low
for name in row state_select; do
  mutant ${name}_reset seq_tb "" drnea_seq.sv \
    "/u_${name}_gate (/,/gated_clk/s/enable(address_run || !rst_n)/enable(address_run)/" \
    "u_seq.u_${name}_gate: enable low in reset"
  mutant ${name}_shift seq_tb "" drnea_seq.sv \
    "/u_${name}_gate (/,/gated_clk/s/test_enable(scan_en)/test_enable(1'b0)/" \
    "u_seq.u_${name}_gate: no clock pulse with scan_en high"
  mutant ${name}_high seq_tb "" drnea_seq.sv \
    "/u_${name}_gate (/,/gated_clk/s/enable(address_run || !rst_n)/enable(1'b1)/" \
    "u_seq.u_${name}_gate: clock pulse with the enable low"
done
mutant coef_select_reset seq_tb "" drnea_seq.sv "s/enable(running || !rst_n)/enable(running)/" \
  "u_seq.u_coef_select_gate: enable low in reset"
mutant coef_select_shift seq_tb "" drnea_seq.sv \
  "/u_coef_select_gate (/,/gated_clk/s/test_enable(scan_en)/test_enable(1'b0)/" \
  "u_seq.u_coef_select_gate: no clock pulse with scan_en high"
mutant coef_select_high seq_tb "" drnea_seq.sv "s/enable(running || !rst_n)/enable(1'b1)/" \
  "u_seq.u_coef_select_gate: clock pulse with the enable low"
mutant step_reset seq_tb "" drnea_seq.sv "s/enable(address_first || !rst_n)/enable(address_first)/" \
  "u_seq.u_step_gate: enable low in reset"
mutant step_shift seq_tb "" drnea_seq.sv "/u_step_gate (/,/gated_clk/s/test_enable(scan_en)/test_enable(1'b0)/" \
  "u_seq.u_step_gate: no clock pulse with scan_en high"
mutant step_high seq_tb "" drnea_seq.sv "s/enable(address_first || !rst_n)/enable(1'b1)/" \
  "u_seq.u_step_gate: clock pulse with the enable low"
mutant step_low seq_tb "" drnea_seq.sv "s/enable(address_first || !rst_n)/enable(1'b0)/" \
  "u_seq.u_step_gate: enable low in reset"

# sequencer: uses of the gated groups
mutant read_on_tile seq_tb "" drnea_seq.sv "s/assign st_read_on = state_on;/assign st_read_on = tile_on;/" \
  "st_valid without st_read_on in the cycle before"
mutant read_on_end seq_tb "" drnea_seq.sv \
  "s/assign op_read_on = address_run;/assign op_read_on = address_run \&\& !address_end;/" \
  "op_valid without op_read_on in the cycle before"
mutant state_on_late seq_tb "" drnea_seq.sv \
  "s/state_on <= address_run \&\& state_left != 8'd0;/state_on <= address_run \&\& state_left != 8'd0 || row_run;/" \
  "tile_on or state_on without address_run in the cycle before"
mutant running_late seq_tb "" drnea_seq.sv \
  "s/running <= state_next != S_IDLE;/running <= state_next == S_RUN || state_next == S_DRAIN;/" \
  "address_run without running"
# sign-off mutant 96: the walks run on after a reset or a refusal by the counts
mutant walk_reset seq_tb "" drnea_seq_walk.sv "s/if (!rst_n || abort)\$/if (1'b0)/" \
  "the walks ended outside S_WALK"

# state unit and coefficient bank gates
mutant read_reset state_tb "" drnea_state.sv "s/enable(st_read_on || !rst_n)/enable(st_read_on)/" \
  "u_read_gate: enable low in reset"
mutant read_shift state_tb "" drnea_state.sv "/u_read_gate (/,/gated_clk/s/test_enable(scan_en)/test_enable(1'b0)/" \
  "u_read_gate: no clock pulse with scan_en high"
mutant read_high state_tb "" drnea_state.sv "s/enable(st_read_on || !rst_n)/enable(1'b1)/" \
  "u_read_gate: clock pulse with the enable low"
mutant read_ungated state_tb "" drnea_state.sv "s/always_ff @(posedge read_clk)/always_ff @(posedge clk)/" \
  "u_read_gate: register changed with the enable low"
mutant written_reset state_tb "" drnea_state.sv "s/enable(acc_valid\[l\] || !rst_n)/enable(acc_valid[l])/" \
  "u_written_gate: enable low in reset"
mutant written_shift state_tb "" drnea_state.sv \
  "/u_written_gate (/,/gated_clk/s/test_enable(scan_en)/test_enable(1'b0)/" \
  "u_written_gate: no clock pulse with scan_en high"
mutant written_high state_tb "" drnea_state.sv "s/enable(acc_valid\[l\] || !rst_n)/enable(1'b1)/" \
  "u_written_gate: clock pulse with the enable low"
mutant written_low state_tb "" drnea_state.sv "s/enable(acc_valid\[l\] || !rst_n)/enable(1'b0)/" \
  "u_written_gate: enable low in reset"
mutant part_reset state_tb "" drnea_coef.sv "s/enable(rd_on || !rst_n)/enable(rd_on)/" \
  "u_part_gate: enable low in reset"
mutant part_shift state_tb "" drnea_coef.sv "/u_part_gate (/,/gated_clk/s/test_enable(scan_en)/test_enable(1'b0)/" \
  "u_part_gate: no clock pulse with scan_en high"
mutant part_high state_tb "" drnea_coef.sv "s/enable(rd_on || !rst_n)/enable(1'b1)/" \
  "u_part_gate: clock pulse with the enable low"
mutant part_ungated state_tb "" drnea_coef.sv "s/always_ff @(posedge part_clk)/always_ff @(posedge clk)/" \
  "u_part_gate: register changed with the enable low"

# sign-off mutants 91 and 94: one lane's field gate of the broadcast held open
mutant bcast_copy1_lane1 top_smoke_tb "+case=chain12" drnea_bcast.sv \
  "s/enable(op_valid\[l\] || !rst_n)/enable(op_valid[l] || !rst_n || (c == 1 \&\& l == 1))/" \
  "u_bcast.g_copy[1].g_lane[1].u_gate: clock pulse with the enable low"
mutant bcast_copy0_lane4 top_smoke_tb "+case=chain12" drnea_bcast.sv \
  "s/enable(op_valid\[l\] || !rst_n)/enable(op_valid[l] || !rst_n || (c == 0 \&\& l == 4))/" \
  "u_bcast.g_copy[0].g_lane[4].u_gate: clock pulse with the enable low"

listing=false
if [ "${1:-}" = --list ]; then
  listing=true
  shift
fi
selected=" $* "
status=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  bench=${benches[$index]}
  file=${files[$index]}
  expression=${expressions[$index]}
  message=${messages[$index]}
  if [ $# -ne 0 ] && [[ "$selected" != *" $bench "* ]] && [[ "$selected" != *" $name "* ]]; then
    continue
  fi
  if $listing; then
    echo "$name $bench"
    continue
  fi
  folder="$out/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! sources=$("$sim" sources "$root/build/unit/$bench" 2> "$folder/build.log"); then
    echo "mutant $name ($file): no current build of $bench (see $folder/build.log)"
    status=1
    continue
  fi
  target=""
  for source in $sources; do
    if [ "$(basename "$source")" = "$file" ]; then
      target=$source
      break
    fi
  done
  if [ -z "$target" ]; then
    echo "mutant $name ($file): not among the sources of $bench"
    status=1
    continue
  fi
  cp "$target" "$folder/$file"
  sed -i "$expression" "$folder/$file"
  if cmp -s "$folder/$file" "$target"; then
    echo "mutant $name ($file): expression did not apply"
    status=1
    continue
  fi
  # the lane's sweep runs for minutes without optimization, far longer than the optimized build takes
  options=()
  [ "$bench" = lane_tb ] && options=(--optimize)
  "$sim" mutant "$folder" "$root/build/unit/$bench" "$target" "$folder/$file" "${options[@]}" 2>> "$folder/build.log"
  result=$?
  if [ $result -eq 3 ]; then
    echo "mutant $name ($file): no current build of $bench (see $folder/build.log)"
    status=1
    continue
  elif [ $result -ne 0 ]; then
    echo "mutant $name ($file): build failed, see $folder/build.log"
    status=1
    continue
  fi
  "$sim" run "$folder" "$folder/run.log" 1 ${plusargs_of[$index]} +period_ns=1
  result=$?
  rm -rf "$folder/obj" "$folder"/library.*
  if [ $result -ne 124 ] && grep -q "^$bench: [0-9]* checks, 0 errors\$" "$folder/run.log" \
      && ! grep -q '%Error\|FAIL\|ERROR' "$folder/run.log"; then
    echo "mutant $name ($file, $expression): SURVIVED"
    status=1
  elif [ -n "$message" ] && ! grep -qF "$message" "$folder/run.log"; then
    echo "mutant $name ($file): $bench failed, but not on: $message (see $folder/run.log)"
    status=1
  elif [ -n "$message" ]; then
    echo "mutant $name ($file): killed by $bench on: $message"
  else
    echo "mutant $name ($file): killed by $bench"
  fi
done
exit $status
