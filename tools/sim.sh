#!/usr/bin/env bash
# usage: tools/sim.sh build SIMULATOR DIR FILELIST TOP
#        tools/sim.sh run SIMULATOR DIR FILELIST TOP SEED PLUSARGS...
#        tools/sim.sh knows SIMULATOR
# The system bench in verilator or poppy. Verilator builds FILELIST into DIR/obj once (log in DIR/build.log),
# and its runs start that build and take their seed from the plusargs. poppy builds nothing beforehand: each
# run compiles FILELIST and runs it with SEED.
set -u

usage() {
  sed -n '2,4p' "$0" | sed 's/^# usage: /usage: /; s/^#   /  /' >&2
  exit 2
}

[ $# -ge 2 ] || usage
step=$1
simulator=$2

case "$step $simulator" in
  "knows verilator" | "knows poppy")
    exit 0
    ;;
  "knows "*)
    exit 1
    ;;
  "build verilator")
    [ $# -eq 5 ] || usage
    dir=$3
    mkdir -p "$dir"
    verilator --binary --timing -Wno-fatal -j 2 --top-module "$5" -Mdir "$dir/obj" -o "$5" -f "$4" > "$dir/build.log" 2>&1 \
      || { tail -30 "$dir/build.log"; echo "sim: build failed" >&2; exit 2; }
    ;;
  "build poppy")
    [ $# -eq 5 ] || usage
    command -v poppy > /dev/null || { echo "sim: poppy is not on the path" >&2; exit 2; }
    ;;
  "run verilator")
    [ $# -ge 6 ] || usage
    dir=$3
    top=$5
    shift 6
    [ -x "$dir/obj/$top" ] || { echo "sim: no build of $top in $dir/obj" >&2; exit 2; }
    exec "$dir/obj/$top" "$@"
    ;;
  "run poppy")
    [ $# -ge 6 ] || usage
    files=$4
    top=$5
    seed=$6
    shift 6
    exec poppy sim -f "$files" "$@" --top "$top" --seed "$seed"
    ;;
  *)
    usage
    ;;
esac
