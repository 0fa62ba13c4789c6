#!/usr/bin/env bash
# Lint and parse every unit, then build and run every unit bench with its bad-input runs and hand mutants.
# tb/unit/run_units.sh [STEP...]   STEP: lint, lane, tile, tile_prog, fstore, state, seq, io, top_smoke,
#                                        mutants, io_mutants
# A run passes when it ends normally and prints "NAME: N checks, 0 errors" with N above zero, and no
# error. A bad-input run passes when the bench fails on it with the named check, and a hand mutant when
# its bench fails on it.
# Every bench links the simulator's runtime, built once into build/unit/runtime, and top_smoke_tb the
# tile's compiled library. The benches whose runs take seconds build quickly, without optimization, and
# lane_tb, whose sweep takes minutes, with it. A hand mutant builds on the build of its bench, from this
# run or an earlier one, and fails where that build is missing or stale.
# UNIT_JOBS (6 by default) lint runs, builds, runs and mutants go side by side, each build with
# UNIT_THREADS threads (1 by default here). Results print in the order of the steps, whatever the order
# in which they finish.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/unit
sim=tools/unit_sim.sh
jobs=${UNIT_JOBS:-6}
export UNIT_THREADS=${UNIT_THREADS:-1}
mkdir -p "$build"

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(lint lane tile tile_prog fstore state seq io top_smoke mutants io_mutants)
fi

# a task writes its result lines to its own file, task_file
result() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
  fi >> "$task_file"
}

# sources
watch=tb/unit/gate_watch.sv
models="sim/ICGx1_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv sim/OA22x2_ASAP7_75t_R.sv sim/fakeram_256x64.v
        sim/fakeram_256x128.v sim/fakeregfile_128x64.v"
gate="rtl/drnea_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv"
tile_rtl="rtl/drnea_pkg.sv $gate rtl/drnea_lane.sv rtl/drnea_vstore.sv rtl/drnea_tile.sv"
runtime=$build/runtime
tile_library=$build/drnea_tile.library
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
# the top's bench takes the tile from its library
top_bench_rtl=""
for file in $top_rtl; do
  [ "$file" = rtl/drnea_tile.sv ] || top_bench_rtl="$top_bench_rtl $file"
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

lint() {
  local top=$1
  shift
  $sim lint "$build/lint_$top.log" "$top" "$@"
  result $? "lint $top"
}

parse() {
  local top=$1
  shift
  $sim parse "$build/parse_$top.log" "$top" "$@"
  result $? "parse $top"
}

structure() {
  tb/unit/run_io.sh structure > "$build/io_structure.log" 2>&1
  result $? "structure of the register port and the streams"
}

# the shared builds print a result only when they fail
build_runtime() {
  $sim runtime "$runtime" || result 1 "the simulator's runtime builds (see $runtime/build.log)"
}

build_library() {
  local top=$1 dir=$2
  shift 2
  $sim library "$dir" "$top" "$@" || result 1 "the library of $top builds (see $dir/build.log)"
}

# build a bench; later runs of a bench that did not build fail
build_bench() {
  local name=$1
  shift
  rm -f "$build/$name.built" "$build/$name/build.log"
  mkdir -p "$build/$name"
  if $sim build "$build/$name" "$name" --runtime "$runtime" "$@" 2>> "$build/$name/build.log"; then
    touch "$build/$name.built"
  else
    result 1 "$name builds (see $build/$name/build.log)"
  fi
}

run_bench() {
  local name=$1 label=$2 status count log
  shift 2
  log="$build/$name/$label.log"
  if [ ! -f "$build/$name.built" ]; then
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

expect_failure() {
  local name=$1 label=$2 message=$3 status log
  shift 3
  log="$build/$name/$label.log"
  if [ ! -f "$build/$name.built" ]; then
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

# one mutant of a list in its own folder, with its own log and status
mutant() {
  local folder=$1 name=$2
  shift 2
  "$@" > "$folder/$name.log" 2>&1
  echo $? > "$folder/$name.status"
}

# the mutants' logs joined in the order of the list, then judged as one run of the list
mutant_list() {
  local log=$1 folder=$2 name status=0
  shift 2
  : > "$log"
  for name in "$@"; do
    if ! grep -q "^mutant $name " "$folder/$name.log" 2> /dev/null; then
      echo "mutant $name: no result, see $folder/$name.log" >> "$log"
    fi
    cat "$folder/$name.log" >> "$log" 2> /dev/null
    [ "$(cat "$folder/$name.status" 2> /dev/null)" = 0 ] || status=1
  done
  hand_mutants "$log" $status
}

# tasks: when to start it (build, heavy, run, mutant or lint, in that order), the group it belongs to, the
# groups it waits for, and its command; the order in which they are added is the order of the results
classes=()
groups=()
afters=()
commands=()
declare -A group_size=()

task() {
  local class=$1 group=$2 after=$3 command
  shift 3
  printf -v command '%q ' "$@"
  classes+=("$class")
  groups+=("$group")
  afters+=("$after")
  commands+=("$command")
  group_size[$group]=$((${group_size[$group]:-0} + 1))
}

# the simulator's runtime, before every bench build
for step in "${steps[@]}"; do
  case $step in
    lane|tile|tile_prog|fstore|state|seq|io|top_smoke)
      task build runtime "" build_runtime
      break
      ;;
  esac
done

for step in "${steps[@]}"; do
  case $step in
    lint)
      task lint lint "" lint drnea_tile $tile_rtl
      for top in drnea_state drnea_coef drnea_bcast drnea_fstore drnea_result; do
        task lint lint "" lint $top $core $spine
      done
      task lint lint "" lint drnea_seq $seq_rtl
      for top in drnea_cfg drnea_stream_in drnea_stream_out drnea_sram_sp256x64 drnea_sram_sp256x128 \
                 drnea_rf_1r1w128x64; do
        task lint lint "" lint $top $io_rtl $models
      done
      task lint lint "" lint drnea $top_rtl $models
      for top in drnea_tile drnea_seq drnea_state drnea_coef drnea_bcast drnea_fstore drnea_result drnea_cfg \
                 drnea_stream_in drnea_stream_out drnea; do
        task lint lint "" parse $top $top_rtl $models
      done
      task lint lint "" structure
      ;;
    lane)
      task build build:lane_tb runtime build_bench lane_tb $tile_rtl tb/unit/lane_tb.sv
      task run lane_tb build:lane_tb run_bench lane_tb sweep
      ;;
    tile)
      task build build:tile_tb runtime build_bench tile_tb --quick $tile_rtl tb/unit/tile_tb.sv
      task run tile_tb build:tile_tb run_bench tile_tb random
      ;;
    tile_prog)
      # the runs of the tile's sign-off configuration
      task build build:tile_prog_tb runtime build_bench tile_prog_tb --quick $tile_rtl tb/unit/tile_prog_tb.sv
      for run in "test=program seed=1" "test=program seed=2" "test=stops seed=3" "test=resets seed=4" \
                 "test=resets seed=5"; do
        task run tile_prog_tb build:tile_prog_tb run_bench tile_prog_tb "${run// /,}" $(printf '+%s ' $run) +period_ns=1
      done
      task run tile_prog_tb build:tile_prog_tb expect_failure tile_prog_tb bad_two_writers \
        "ERROR [a-z_]* [0-9a-f]*, expected" +test=program +seed=1 +bad_two_writers
      ;;
    fstore)
      task build build:fstore_tb runtime build_bench fstore_tb --quick $gate rtl/drnea_fstore_stream.sv rtl/drnea_fstore.sv \
        tb/unit/fstore_tb.sv
      task run fstore_tb build:fstore_tb run_bench fstore_tb records
      task run fstore_tb build:fstore_tb expect_failure fstore_tb bad_collision "stream beside a push" +bad_collision
      ;;
    state)
      task build build:state_tb runtime build_bench state_tb --quick $core rtl/drnea_coef.sv rtl/drnea_state.sv $watch \
        tb/unit/state_tb.sv
      task run state_tb build:state_tb run_bench state_tb steps
      task run state_tb build:state_tb expect_failure state_tb bad_swap "swap before the loader finished" +bad_swap
      ;;
    seq)
      task build build:seq_tb runtime build_bench seq_tb --quick $seq_rtl $watch tb/unit/seq_tb.sv
      task run seq_tb build:seq_tb run_bench seq_tb passes
      task run seq_tb build:seq_tb expect_failure seq_tb bad_held_pass "after a reset in the walks" +bad_held_pass
      task run seq_tb build:seq_tb expect_failure seq_tb bad_no_flips "tile template [A-Z_]* never issued" +bad_no_flips
      ;;
    io)
      task build build:io_tb runtime build_bench io_tb --quick tb/unit/io_tb.sv $watch $io_rtl $models
      task run io_tb build:io_tb run_bench io_tb handshakes
      ;;
    top_smoke)
      task build library:drnea_tile "" build_library drnea_tile "$tile_library" --quick $tile_rtl
      task build build:top_smoke_tb "runtime library:drnea_tile" build_bench top_smoke_tb --quick --library "$tile_library" \
        $top_bench_rtl $models $watch tb/unit/top_smoke_tb.sv
      for name in chain12 star12 quad_legs12 branch2_nested robot18_a robot18_b chain24 rand_00 rand_01 rand_02 \
                  rand_03 rand_04 rand_05 sat_intermediate fan6x2 refuse_counts refuse_order refuse_open \
                  refuse_table; do
        task run top_smoke_tb build:top_smoke_tb run_bench top_smoke_tb "$name" "+case=$name"
      done
      ;;
    mutants)
      folder=$build/mutants.each
      rm -rf "$folder"
      mkdir -p "$folder"
      list=$(tb/unit/run_mutants.sh --list) || task mutant mutants "" result 1 "list of hand mutants"
      names=""
      while read -r name bench; do
        [ -n "$name" ] || continue
        class=mutant
        [ "$bench" = top_smoke_tb ] && class=heavy
        task $class mutants "build:$bench" mutant "$folder" "$name" tb/unit/run_mutants.sh "$name"
        names="$names $name"
      done <<< "$list"
      task run mutants.list mutants mutant_list "$build/mutants.log" "$folder" $names
      ;;
    io_mutants)
      folder=$build/io_mutants.each
      rm -rf "$folder"
      mkdir -p "$folder"
      names=$(tb/unit/run_io.sh mutants --list) || task mutant io_mutants "" result 1 "list of io hand mutants"
      for name in $names; do
        task mutant io_mutants build:io_tb mutant "$folder" "$name" tb/unit/run_io.sh mutants "$name"
      done
      task run io_mutants.list io_mutants mutant_list "$build/io_mutants.log" "$folder" $names
      ;;
    *)
      task lint unknown "" result 1 "unknown step $step"
      ;;
  esac
done

# builds first, as runs wait for them, and the longest mutants before the others, so that no long task is
# left to the end
order=()
for class in build heavy run mutant lint; do
  for index in "${!commands[@]}"; do
    [ "${classes[$index]}" = $class ] && order+=("$index")
  done
done

# each run of this script has its own folder of results, kept when a result failed
results=$build/results.$$
rm -rf "$results"
mkdir -p "$results"
declare -A group_done=() task_of=()
finished=()
running=0
printed=0
passed=0
failed=0
failures=()

ready() {
  local after
  for after in ${afters[$1]}; do
    [ "${group_done[$after]:-0}" -eq "${group_size[$after]:-0}" ] || return 1
  done
}

# results of the finished tasks at the head of the list
print_results() {
  local line
  while [ $printed -lt ${#commands[@]} ] && [ -n "${finished[$printed]:-}" ]; do
    while IFS= read -r line; do
      echo "$line"
      case $line in
        "PASS "*) passed=$((passed + 1)) ;;
        *)
          failed=$((failed + 1))
          failures+=("${line#FAIL }")
          ;;
      esac
    done < "$results/$printed"
    printed=$((printed + 1))
  done
}

while [ ${#order[@]} -gt 0 ] || [ $running -gt 0 ]; do
  start=""
  if [ $running -lt "$jobs" ]; then
    for position in "${!order[@]}"; do
      if ready "${order[$position]}"; then
        start=${order[$position]}
        unset "order[$position]"
        break
      fi
    done
  fi
  if [ -n "$start" ]; then
    : > "$results/$start"
    (
      task_file=$results/$start
      eval "${commands[$start]}"
      exit 0
    ) > "$results/$start.out" 2>&1 &
    task_of[$!]=$start
    running=$((running + 1))
    continue
  fi
  if [ $running -eq 0 ]; then
    # nothing runs and nothing can start: the rest wait for a group that will not finish
    for start in "${order[@]}"; do
      echo "FAIL task waits for ${afters[$start]}: ${commands[$start]}" > "$results/$start"
      finished[$start]=1
    done
    order=()
    break
  fi
  wait -n -p pid
  status=$?
  index=${task_of[$pid]}
  unset "task_of[$pid]"
  running=$((running - 1))
  # a task that stopped early (a signal, an unset variable) fails, whatever it printed
  if [ $status -ne 0 ]; then
    echo "FAIL task stopped with status $status: ${commands[$index]}(see $results/$index.out)" >> "$results/$index"
  fi
  group_done[${groups[$index]}]=$((${group_done[${groups[$index]}]:-0} + 1))
  finished[$index]=1
  print_results
done
print_results

echo "unit: $passed passed, $failed failed"
for failure in "${failures[@]}"; do
  echo "  failed: $failure"
done
[ "$failed" -eq 0 ] && [ $printed -eq ${#commands[@]} ] && rm -rf "$results"
