#!/usr/bin/env bash
# The simulator's and the front end's commands for the unit benches. Each step writes its log and returns
# the tool's status (124 on a time-out, 3 when a shared build is missing or stale).
#   tools/unit_sim.sh lint LOG TOP FILE...
#   tools/unit_sim.sh parse LOG TOP FILE...
#   tools/unit_sim.sh runtime DIR                      DIR/obj, DIR/record, DIR/build.log
#   tools/unit_sim.sh library DIR TOP [--quick] FILE...
#                                                      DIR/obj/libTOP.a and its wrapper DIR/obj/TOP.sv
#   tools/unit_sim.sh build DIR TOP [--one-file|--quick] [--runtime RUNTIME] [--library LIBRARY]... FILE...
#                                                      DIR/obj/sim, DIR/record, DIR/build.log
#   tools/unit_sim.sh sources DIR                      the sources of a current build and of its libraries
#   tools/unit_sim.sh mutant DIR BENCH FILE COPY [--optimize]
#                                                      a quick build of BENCH with COPY in place of FILE
#   tools/unit_sim.sh run DIR LOG SEED [PLUSARG...]
# UNIT_THREADS caps a build's threads (2 by default), UNIT_TIMEOUT a run's seconds (600).
set -u

here=$(cd "$(dirname "$0")" && pwd)
threads=${UNIT_THREADS:-2}
step=${1:?usage: tools/unit_sim.sh lint|parse|runtime|library|build|sources|mutant|run ...}
shift

for tool in verilator yosys timeout make sha256sum; do
  if ! command -v $tool > /dev/null; then
    echo "unit sim: $tool is not on the path" >&2
    exit 2
  fi
done

version=$(verilator --version)
options=(--timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps)
common=("${options[@]}" -j "$threads" --build-jobs "$threads")
one_file=(--output-split 0 --output-split-cfuncs 0)
# quick builds are one C++ file without optimization, for benches whose runs are far shorter than their builds
quick=(OPT_FAST=-O0)
flags="${options[*]}"

stale() {
  echo "unit sim: $*" >&2
  exit 3
}

field() {
  sed -n "s/^$1 //p" "$2"
}

# a record holds the simulator, its flags, what the step used, and every source with its hash
write_record() {
  local record=$1 file
  shift
  {
    echo "simulator $version"
    echo "flags $flags"
    printf '%s\n' "$@"
    for file in "${sources[@]}"; do
      echo "source $(sha256sum < "$file" | cut -d' ' -f1) $(realpath "$file")"
    done
  } > "$record.tmp" && mv "$record.tmp" "$record"
}

# a record is current while the simulator, its flags and every source are as they were
check_record() {
  local record=$1 word hash file
  [ -f "$record" ] || stale "no build record $record"
  [ "$(field simulator "$record")" = "$version" ] || stale "$record is of another simulator version"
  [ "$(field flags "$record")" = "$flags" ] || stale "$record was built with other flags"
  while read -r word hash file; do
    [ "$word" = source ] || continue
    [ -f "$file" ] || stale "$record names $file, which is gone"
    [ "$(sha256sum < "$file" | cut -d' ' -f1)" = "$hash" ] || stale "$record was built from another $file"
  done < "$record"
}

# the runtime's objects that the model in MDIR needs, and the commands that its own makefile would
# compile them with
globals_of() {
  make -s --no-print-directory -C "$1" -f "V$2.mk" \
    --eval 'unit-globals: ; @echo $(VM_GLOBAL_FAST) $(VM_GLOBAL_SLOW)' unit-globals
}

command_of() {
  echo "command $(make -n -B -s --no-print-directory -C "$1" -f "V$2.mk" "$3.o")"
}

# the shared runtime serves a model only where it was compiled with exactly those commands
check_runtime() {
  local runtime=$1 mdir=$2 top=$3 name
  check_record "$runtime/record"
  for name in $(globals_of "$mdir" "$top"); do
    [ -f "$runtime/obj/$name.o" ] || stale "the runtime in $runtime has no $name.o"
    grep -qxF "$(command_of "$mdir" "$top" "$name")" "$runtime/record" \
      || stale "the runtime in $runtime was compiled with other options than $mdir needs for $name.o"
    objects+=("$runtime/obj/$name.o")
  done
}

# the runtime is kept while its record is current and its objects are there and still compiled with the
# commands that it recorded, so that a second run in the same build folder leaves it alone
runtime_current() {
  local dir=$1 name
  (check_record "$dir/record") 2> /dev/null || return 1
  for name in $(field object "$dir/record"); do
    [ -f "$dir/obj/$name.o" ] || return 1
    grep -qxF "$(command_of "$dir/obj" unit_runtime "$name")" "$dir/record" || return 1
  done
}

verilate() {
  local dir=$1 top=$2
  shift 2
  rm -rf "$dir/obj"
  mkdir -p "$dir"
  timeout 1800 verilator "${common[@]}" --top-module "$top" --Mdir "$dir/obj" "$@" > "$dir/build.log" 2>&1
}

compile() {
  local dir=$1 top=$2
  shift 2
  timeout 1800 make --no-print-directory -C "$dir/obj" -f "V$top.mk" -j "$threads" "$@" >> "$dir/build.log" 2>&1
}

make_library() {
  local dir=$1 top=$2
  shift 2
  rm -rf "$dir"
  verilate "$dir" "$top" --cc --lib-create "$top" "${extra[@]}" "${sources[@]}" || return
  compile "$dir" "$top" VM_GLOBAL_FAST= VM_GLOBAL_SLOW= "$@" "lib$top.a" || return
  write_record "$dir/record" "top $top"
}

# a bench with the libraries' wrappers among its sources, linked with their archives and with the shared
# runtime's objects in place of the runtime that its own makefile would compile
make_model() {
  local dir=$1 top=$2 runtime=$3 library name files=("${sources[@]}") link=() objects=()
  shift 3
  for library in "${libraries[@]}"; do
    name=$(field top "$library/record")
    files+=("$library/obj/$name.sv")
    link+=("$library/obj/lib$name.a")
  done
  [ -z "$runtime" ] || check_record "$runtime/record"
  verilate "$dir" "$top" --cc --main --exe -o sim "${extra[@]}" "${files[@]}" "${link[@]}" || return
  if [ -n "$runtime" ]; then
    check_runtime "$runtime" "$dir/obj" "$top"
    compile "$dir" "$top" VM_GLOBAL_FAST= VM_GLOBAL_SLOW= LOADLIBES="${objects[*]}" "$@"
  else
    compile "$dir" "$top" "$@"
  fi
}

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
  runtime)
    dir=$(realpath -m "$1")
    runtime_current "$dir" && exit 0
    rm -rf "$dir"
    mkdir -p "$dir"
    # a delay and a DPI import, so that the runtime has the timing and DPI objects that benches and the
    # libraries' wrappers need
    printf '%s\n' 'module unit_runtime;' '  import "DPI-C" function int unit_runtime_probe();' \
      '  initial #1 $finish;' 'endmodule' > "$dir/unit_runtime.sv"
    verilate "$dir" unit_runtime --cc --main --exe -o sim "$dir/unit_runtime.sv" || exit
    names=$(globals_of "$dir/obj" unit_runtime)
    records=("object $names")
    for name in $names; do
      records+=("$(command_of "$dir/obj" unit_runtime "$name")")
    done
    compile "$dir" unit_runtime $(printf '%s.o ' $names) || exit
    # the runtime's sources and headers, as the compiler listed them
    sources=()
    for file in $(cd "$dir/obj" && sed 's/\\$//; s/^[^ ]*\.o://' $(printf '%s.d ' $names) | tr ' ' '\n' | sort -u \
                  | xargs realpath); do
      sources+=("$file")
    done
    write_record "$dir/record" "${records[@]}"
    ;;
  library)
    dir=$1 top=$2
    shift 2
    extra=()
    optimize=()
    if [ "${1:-}" = --quick ]; then
      extra=("${one_file[@]}")
      optimize=("${quick[@]}")
      shift
    fi
    sources=("$@")
    make_library "$dir" "$top" "${optimize[@]}"
    ;;
  build)
    dir=$1 top=$2
    shift 2
    extra=()
    optimize=()
    runtime=""
    libraries=()
    while [ $# -gt 0 ]; do
      case $1 in
        --one-file) extra=("${one_file[@]}") ;;
        --quick) extra=("${one_file[@]}"); optimize=("${quick[@]}") ;;
        --runtime) runtime=$(realpath -m "$2"); shift ;;
        --library) libraries+=("$(realpath -m "$2")"); check_record "$2/record"; shift ;;
        *) break ;;
      esac
      shift
    done
    sources=("$@")
    mkdir -p "$dir"
    rm -f "$dir/record"
    make_model "$dir" "$top" "$runtime" "${optimize[@]}" || exit
    records=("top $top" "runtime $runtime")
    for library in "${libraries[@]}"; do
      records+=("library $library")
    done
    write_record "$dir/record" "${records[@]}"
    ;;
  sources)
    dir=$(realpath -m "$1")
    check_record "$dir/record"
    field source "$dir/record" | cut -d' ' -f2
    for library in $(field library "$dir/record"); do
      check_record "$library/record"
      field source "$library/record" | cut -d' ' -f2
    done
    ;;
  mutant)
    dir=$1 bench=$(realpath -m "$2") file=$(realpath -m "$3") copy=$(realpath -m "$4")
    extra=("${one_file[@]}")
    optimize=("${quick[@]}")
    [ "${5:-}" = --optimize ] && optimize=()
    record=$bench/record
    check_record "$record"
    top=$(field top "$record")
    found=false
    libraries=()
    mkdir -p "$dir"
    for library in $(field library "$record"); do
      check_record "$library/record"
      if ! field source "$library/record" | cut -d' ' -f2 | grep -qxF "$file"; then
        libraries+=("$library")
        continue
      fi
      # a library built from the mutated file is built again with the copy
      found=true
      name=$(field top "$library/record")
      sources=()
      for source in $(field source "$library/record" | cut -d' ' -f2); do
        [ "$source" = "$file" ] && source=$copy
        sources+=("$source")
      done
      make_library "$dir/library.$name" "$name" "${optimize[@]}" || exit
      libraries+=("$(realpath "$dir/library.$name")")
    done
    sources=()
    for source in $(field source "$record" | cut -d' ' -f2); do
      if [ "$source" = "$file" ]; then
        found=true
        source=$copy
      fi
      sources+=("$source")
    done
    $found || stale "$file is not among the sources of $bench"
    make_model "$dir" "$top" "$(field runtime "$record")" "${optimize[@]}"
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
