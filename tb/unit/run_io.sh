#!/bin/bash
# Lint and simulation of the register port, the two streams, the memory
# wrappers and the top. A module that rtl/ lacks is taken from
# build/unit_io/standin/ and named in the output; with neither the run fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_io"
standin="$build/standin"
threads=2
mkdir -p "$build"

resolve() {
  local module=$1
  if [ -f "$root/rtl/$module.sv" ]; then
    echo "$root/rtl/$module.sv"
  elif [ -f "$standin/$module.sv" ]; then
    echo "stand-in used: $module" >&2
    echo "$standin/$module.sv"
  else
    echo "missing module: $module" >&2
    return 1
  fi
}

own="drnea_cfg drnea_stream_in drnea_stream_out drnea_sram_sp256x64 drnea_sram_sp256x128 drnea_rf_1r1w128x64"
models="$root/sim/fakeram_256x64.v $root/sim/fakeram_256x128.v $root/sim/fakeregfile_128x64.v"

sync=$(resolve drnea_sync)
reset_sync=$(resolve drnea_reset_sync)
units=""
for module in $own; do
  units="$units $(resolve $module)"
done

# the top takes every file of rtl/, packages first, and stand-ins for the rest
top_files=$(resolve drnea_pkg)
top_files="$top_files $(resolve drnea_ucode_pkg)"
for module in drnea_seq drnea_state drnea_coef drnea_bcast drnea_fstore drnea_result drnea_tile; do
  top_files="$top_files $(resolve $module)"
done
for file in "$root"/rtl/*.sv; do
  case " $top_files " in
    *" $file "*) ;;
    *) top_files="$top_files $file" ;;
  esac
done
for file in "$root"/sim/*.v "$root"/sim/*.sv; do
  top_files="$top_files $file"
done

# No register uses the top bits of the write data, and a package holds
# constants for every unit, so neither is reported.
cat > "$build/waiver.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/drnea_cfg.sv" -match "*'cfg_wdata'[31:24]*"
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
VLT

status=0

echo "== lint"
for module in $own; do
  if ! verilator --lint-only --quiet -Wall "$build/waiver.vlt" --top-module "$module" \
      $sync $units $models; then
    echo "lint failed: $module"
    status=1
  fi
done
if ! verilator --lint-only --quiet -Wall "$build/waiver.vlt" --top-module drnea $top_files; then
  echo "lint failed: drnea"
  status=1
fi

echo "== simulation"
rm -rf "$build/obj"
# the testbench is built as one file, because split output lost the
# declaration of a fork's synchronization variable
verilator --binary --timing -j "$threads" --build-jobs "$threads" --output-split 0 --output-split-cfuncs 0 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module io_tb -Mdir "$build/obj" -o io_tb \
  "$root/tb/unit/io_tb.sv" $sync $reset_sync $units $models > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
}
if ! "$build/obj/io_tb" | tee "$build/sim.log"; then
  status=1
fi
grep -q "io_tb: [0-9]* checks, 0 errors" "$build/sim.log" || status=1

if [ $status -eq 0 ]; then
  echo "io: PASS"
else
  echo "io: FAIL"
fi
exit $status
