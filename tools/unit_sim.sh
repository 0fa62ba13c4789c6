#!/usr/bin/env bash
# The simulator's and the front end's commands for the unit benches. Each step writes its log and returns
# the tool's status (124 on a time-out).
#   tools/unit_sim.sh lint LOG TOP FILE...
#   tools/unit_sim.sh parse LOG TOP FILE...
#   tools/unit_sim.sh build DIR TOP [--one-file] FILE...    DIR/sim, DIR/build.log
#   tools/unit_sim.sh run DIR LOG SEED [PLUSARG...]
# UNIT_THREADS caps a build's threads (2 by default), UNIT_TIMEOUT a run's seconds (600).
set -u

here=$(cd "$(dirname "$0")" && pwd)
threads=${UNIT_THREADS:-2}
step=${1:?usage: tools/unit_sim.sh lint|parse|build|run ...}
shift

for tool in verilator yosys timeout; do
  if ! command -v $tool > /dev/null; then
    echo "unit sim: $tool is not on the path" >&2
    exit 2
  fi
done

case $step in
  lint)
    log=$1 top=$2
    shift 2
    timeout 600 verilator --lint-only -Wall "$here/unit_lint.vlt" --top-module "$top" "$@" > "$log" 2>&1
    ;;
  parse)
    log=$1 top=$2
    shift 2
    timeout 600 yosys -q -l "$log" -p "read_slang $* --top $top; hierarchy -check -top $top" > /dev/null 2>&1
    ;;
  build)
    dir=$1 top=$2
    shift 2
    # One C++ file for a bench whose fork lost the declaration of its synchronization variable when split
    split=()
    if [ "${1:-}" = --one-file ]; then
      split=(--output-split 0 --output-split-cfuncs 0)
      shift
    fi
    rm -rf "$dir/obj"
    mkdir -p "$dir"
    timeout 1800 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -j "$threads" --build-jobs "$threads" "${split[@]}" \
      --top-module "$top" --Mdir "$dir/obj" -o sim "$@" > "$dir/build.log" 2>&1
    ;;
  run)
    dir=$1 log=$2 seed=$3
    shift 3
    if [ ! -x "$dir/obj/sim" ]; then
      echo "unit sim: no bench binary in $dir" > "$log"
      exit 2
    fi
    timeout "${UNIT_TIMEOUT:-600}" "$dir/obj/sim" +verilator+seed+"$seed" "$@" > "$log" 2>&1
    ;;
  *)
    echo "unit sim: unknown step $step" >&2
    exit 2
    ;;
esac
