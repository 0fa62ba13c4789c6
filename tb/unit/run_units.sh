#!/usr/bin/env bash
# Lint, build and run the unit testbenches of the state unit and the force store.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_core
mkdir -p "$build"
cd "$root"

passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# shared files, or stand-ins under the build folder while they are not written
pick() {
  if [ -f "rtl/$1.sv" ]; then
    echo "rtl/$1.sv"
  elif [ -f "$build/stubs/$1.sv" ]; then
    echo "$build/stubs/$1.sv"
  else
    echo "missing: $1" >&2
    exit 1
  fi
}

common=$(pick drnea_pkg) || exit 1
common="$common $(pick drnea_ucode_pkg)" || exit 1
common="$common $(pick drnea_lane)" || exit 1
gate=$(pick drnea_clock_gate) || exit 1
if [ "$gate" = rtl/drnea_clock_gate.sv ]; then
  gate="$gate sim/ICGx1_ASAP7_75t_R.sv"
fi
common="$common $gate"
own="rtl/drnea_state.sv rtl/drnea_coef.sv rtl/drnea_bcast.sv rtl/drnea_fstore.sv rtl/drnea_fstore_stream.sv rtl/drnea_result.sv"

printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*_pkg.sv"\n' > "$build/lint.vlt"

# lint
for top in drnea_state drnea_coef drnea_bcast drnea_fstore drnea_result; do
  verilator --lint-only -Wall "$build/lint.vlt" $common $own --top-module "$top" > "$build/lint_$top.log" 2>&1
  result $? "lint $top"
done

# parse
yosys -q -l "$build/yosys_parse.log" -p "read_slang $common $own --top drnea_state --top drnea_coef --top drnea_bcast --top drnea_fstore --top drnea_result; hierarchy -check" > /dev/null 2>&1
result $? "read_slang of the units"

# build and run a testbench; a run with a bad-input option must stop on the named check
run_tb() {
  local name=$1
  shift
  local obj=$build/$name/obj
  rm -rf "$obj"
  if ! timeout 1200 verilator --binary --timing --assert -Wno-fatal -j 2 -Mdir "$obj" \
      --top-module "$name" -o sim "$@" > "$build/$name/build.log" 2>&1; then
    result 1 "$name build"
    return
  fi
  timeout 300 "$obj/sim" > "$build/$name/run.log" 2>&1
  result $? "$name"
  grep -E "^$name: " "$build/$name/run.log" || true
}

expect_stop() {
  local name=$1
  local option=$2
  local message=$3
  timeout 300 "$build/$name/obj/sim" "+$option" > "$build/$name/$option.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$build/$name/$option.log"; then
    result 0 "$name +$option stops on: $message"
  else
    result 1 "$name +$option stops on: $message"
  fi
}

mkdir -p "$build/fstore_tb" "$build/state_tb"
run_tb fstore_tb $gate rtl/drnea_fstore_stream.sv rtl/drnea_fstore.sv tb/unit/fstore_tb.sv
expect_stop fstore_tb bad_collision "force store write collides with a stream read"
run_tb state_tb $common rtl/drnea_coef.sv rtl/drnea_state.sv tb/unit/state_tb.sv
expect_stop state_tb bad_swap "swap before the loader finished"

echo "unit_core: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
