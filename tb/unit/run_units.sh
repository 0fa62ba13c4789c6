#!/usr/bin/env bash
# Lint and parse every unit, then build and run every unit bench with its bad-input runs and hand mutants.
# tb/unit/run_units.sh [STEP...]   STEP: lint, lane, tile, tile_prog, fstore, state, seq, io, top_smoke,
#                                        mutants, io_mutants
# A run passes when it ends normally and prints "NAME: N checks, 0 errors" with N above zero, and no
# error. A bad-input run passes when the bench fails on it with the named check, and a hand mutant when
# its bench fails on it.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/unit
sim=tools/unit_sim.sh
mkdir -p "$build"

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(lint lane tile tile_prog fstore state seq io top_smoke mutants io_mutants)
fi

passed=0
failed=0
failures=()

result() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
    failures+=("$2")
  fi
}

# sources
watch=tb/unit/gate_watch.sv
models="sim/ICGx1_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv sim/OA22x2_ASAP7_75t_R.sv sim/fakeram_256x64.v
        sim/fakeram_256x128.v sim/fakeregfile_128x64.v"
gate="rtl/drnea_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv"
tile_rtl="rtl/drnea_pkg.sv $gate rtl/drnea_lane.sv rtl/drnea_vstore.sv rtl/drnea_tile.sv"
core="rtl/drnea_pkg.sv rtl/drnea_ucode_pkg.sv rtl/drnea_lane.sv $gate"
spine="rtl/drnea_state.sv rtl/drnea_coef.sv rtl/drnea_bcast.sv rtl/drnea_fstore_stream.sv rtl/drnea_fstore.sv
       rtl/drnea_result.sv"
seq_rtl="rtl/drnea_pkg.sv rtl/drnea_ucode_pkg.sv $gate rtl/drnea_seq_walk.sv rtl/drnea_seq.sv"
io_rtl="rtl/drnea_sync.sv rtl/drnea_reset_sync.sv rtl/drnea_clock_gate.sv rtl/drnea_cfg.sv rtl/drnea_stream_in.sv rtl/drnea_stream_out.sv
        rtl/drnea_sram_sp256x64.sv rtl/drnea_sram_sp256x128.sv rtl/drnea_rf_1r1w128x64.sv"
top_rtl="rtl/drnea_pkg.sv rtl/drnea_ucode_pkg.sv"
for file in rtl/*.sv; do
  case " $top_rtl " in
    *" $file "*) ;;
    *) top_rtl="$top_rtl $file" ;;
  esac
done
for file in $tile_rtl $core $spine $seq_rtl $io_rtl $top_rtl $models $watch; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing source $file"
    exit 1
  fi
done

# the count of checks of a passing run, or nothing
checks_of() {
  local log=$1 name=$2 count
  count=$(sed -n "s/^$name: \([0-9][0-9]*\) checks, 0 errors\$/\1/p" "$log" | tail -n 1)
  if [ -n "$count" ] && [ "$count" -gt 0 ] && ! grep -q '%Error\|FAIL\|ERROR' "$log"; then
    echo "$count"
  fi
}

# build a bench; later runs of a bench that did not build fail
built=""
build_bench() {
  local name=$1
  shift
  if $sim build "$build/$name" "$name" "$@"; then
    built="$built $name "
  else
    result 1 "$name builds (see $build/$name/build.log)"
  fi
}

run_bench() {
  local name=$1 label=$2 status count log
  shift 2
  log="$build/$name/$label.log"
  if [[ "$built" != *" $name "* ]]; then
    result 1 "$name $label: not built"
    return
  fi
  $sim run "$build/$name" "$log" 1 "$@"
  status=$?
  count=$(checks_of "$log" "$name")
  if [ $status -eq 0 ] && [ -n "$count" ]; then
    result 0 "$name $label: $count checks"
  else
    result 1 "$name $label (status $status, see $log)"
  fi
}

# one result for each mutant line of a hand-mutant list
hand_mutants() {
  local log=$1 status=$2 line lines=0 killed=0
  while IFS= read -r line; do
    case $line in
      "mutant "*": killed by "*)
        result 0 "$line"
        lines=$((lines + 1))
        killed=$((killed + 1))
        ;;
      "mutant "*)
        result 1 "$line"
        lines=$((lines + 1))
        ;;
    esac
  done < "$log"
  if [ $lines -eq 0 ] || { [ "$status" -ne 0 ] && [ $killed -eq $lines ]; }; then
    result 1 "hand mutants (status $status, see $log)"
  fi
}

expect_failure() {
  local name=$1 label=$2 message=$3 status log
  shift 3
  log="$build/$name/$label.log"
  if [[ "$built" != *" $name "* ]]; then
    result 1 "$name $label: not built"
    return
  fi
  $sim run "$build/$name" "$log" 1 "$@"
  status=$?
  if [ -z "$(checks_of "$log" "$name")" ] && [ $status -ne 124 ] && grep -q "$message" "$log"; then
    result 0 "$name $label fails on: $message"
  else
    result 1 "$name $label fails on: $message (status $status, see $log)"
  fi
}

for step in "${steps[@]}"; do
  case $step in
    lint)
      $sim lint "$build/lint_drnea_tile.log" drnea_tile $tile_rtl
      result $? "lint drnea_tile"
      for top in drnea_state drnea_coef drnea_bcast drnea_fstore drnea_result; do
        $sim lint "$build/lint_$top.log" $top $core $spine
        result $? "lint $top"
      done
      $sim lint "$build/lint_drnea_seq.log" drnea_seq $seq_rtl
      result $? "lint drnea_seq"
      for top in drnea_cfg drnea_stream_in drnea_stream_out drnea_sram_sp256x64 drnea_sram_sp256x128 \
                 drnea_rf_1r1w128x64; do
        $sim lint "$build/lint_$top.log" $top $io_rtl $models
        result $? "lint $top"
      done
      $sim lint "$build/lint_drnea.log" drnea $top_rtl $models
      result $? "lint drnea"
      for top in drnea_tile drnea_seq drnea_state drnea_coef drnea_bcast drnea_fstore drnea_result drnea_cfg \
                 drnea_stream_in drnea_stream_out drnea; do
        $sim parse "$build/parse_$top.log" $top $top_rtl $models
        result $? "parse $top"
      done
      tb/unit/run_io.sh structure > "$build/io_structure.log" 2>&1
      result $? "structure of the register port and the streams"
      ;;
    lane)
      build_bench lane_tb $tile_rtl tb/unit/lane_tb.sv
      run_bench lane_tb sweep
      ;;
    tile)
      build_bench tile_tb $tile_rtl tb/unit/tile_tb.sv
      run_bench tile_tb random
      ;;
    tile_prog)
      # the runs of the tile's sign-off configuration
      build_bench tile_prog_tb $tile_rtl tb/unit/tile_prog_tb.sv
      for run in "test=program seed=1" "test=program seed=2" "test=stops seed=3" "test=resets seed=4" \
                 "test=resets seed=5"; do
        run_bench tile_prog_tb "${run// /,}" $(printf '+%s ' $run) +period_ns=1
      done
      expect_failure tile_prog_tb bad_two_writers "ERROR [a-z_]* [0-9a-f]*, expected" +test=program +seed=1 +bad_two_writers
      ;;
    fstore)
      build_bench fstore_tb $gate rtl/drnea_fstore_stream.sv rtl/drnea_fstore.sv tb/unit/fstore_tb.sv
      run_bench fstore_tb records
      expect_failure fstore_tb bad_collision "stream beside a push" +bad_collision
      ;;
    state)
      build_bench state_tb $core rtl/drnea_coef.sv rtl/drnea_state.sv $watch tb/unit/state_tb.sv
      run_bench state_tb steps
      expect_failure state_tb bad_swap "swap before the loader finished" +bad_swap
      ;;
    seq)
      build_bench seq_tb $seq_rtl $watch tb/unit/seq_tb.sv
      run_bench seq_tb passes
      expect_failure seq_tb bad_held_pass "after a reset in the walks" +bad_held_pass
      expect_failure seq_tb bad_no_flips "tile template [A-Z_]* never issued" +bad_no_flips
      ;;
    io)
      build_bench io_tb --one-file tb/unit/io_tb.sv $watch $io_rtl $models
      run_bench io_tb handshakes
      ;;
    top_smoke)
      build_bench top_smoke_tb $top_rtl $models $watch tb/unit/top_smoke_tb.sv
      for name in chain12 star12 quad_legs12 branch2_nested robot18_a robot18_b chain24 rand_00 rand_01 rand_02 \
                  rand_03 rand_04 rand_05 sat_intermediate fan6x2 refuse_counts refuse_order refuse_open \
                  refuse_table; do
        run_bench top_smoke_tb "$name" "+case=$name"
      done
      ;;
    mutants)
      tb/unit/run_mutants.sh > "$build/mutants.log" 2>&1
      hand_mutants "$build/mutants.log" $?
      ;;
    io_mutants)
      tb/unit/run_io.sh mutants > "$build/io_mutants.log" 2>&1
      hand_mutants "$build/io_mutants.log" $?
      ;;
    *)
      result 1 "unknown step $step"
      ;;
  esac
done

echo "unit: $passed passed, $failed failed"
for failure in "${failures[@]}"; do
  echo "  failed: $failure"
done
[ "$failed" -eq 0 ]
