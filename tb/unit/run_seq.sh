#!/usr/bin/env bash
# unit test of the sequencer: lint, parse, simulate
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_seq
mkdir -p "$build"

rtl=(
  "$root/rtl/drnea_pkg.sv"
  "$root/rtl/drnea_ucode_pkg.sv"
  "$root/rtl/drnea_seq_walk.sv"
  "$root/rtl/drnea_seq.sv"
)
for f in "${rtl[@]}"; do
  [ -f "$f" ] || { echo "missing $f"; exit 1; }
done

# the generated package carries field widths that no unit reads
cat > "$build/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*drnea_ucode_pkg.sv"
VLT

verilator --lint-only -Wall "$build/lint.vlt" "${rtl[@]}" --top-module drnea_seq

yosys -q -l "$build/parse.log" -p "read_slang ${rtl[*]} --top drnea_seq; hierarchy -check -top drnea_seq" \
  > /dev/null
grep -q "0 errors" "$build/parse.log" || { echo "yosys parse failed"; exit 1; }

verilator --binary --timing -j 2 -Wno-fatal --Mdir "$build/obj" -o seq_tb \
  "${rtl[@]}" "$root/tb/unit/seq_tb.sv" --top-module seq_tb > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

timeout 300 "$build/obj/seq_tb" | tee "$build/sim.log"
grep -q "^PASS seq_tb" "$build/sim.log"
