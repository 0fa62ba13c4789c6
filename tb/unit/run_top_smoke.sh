#!/usr/bin/env bash
# Lint and parse the top, build the top smoke testbench and run it on the cases.
# Usage: tb/unit/run_top_smoke.sh [CASE]...   (default: every case named below)
# SMOKE_ARGS is passed to every run (for example "+cases=DIR").
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_top
mkdir -p "$build/logs"
cd "$root"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(chain12 star12 quad_legs12 branch2_nested robot18_a robot18_b chain24
         rand_00 rand_01 rand_02 rand_03 rand_04 rand_05 sat_intermediate fan6x2
         refuse_counts refuse_order refuse_open refuse_table)
fi

rtl=(rtl/drnea_pkg.sv rtl/drnea_ucode_pkg.sv)
for f in rtl/*.sv; do
  case "$f" in rtl/drnea_pkg.sv|rtl/drnea_ucode_pkg.sv) ;; *) rtl+=("$f") ;; esac
done
models=(sim/ICGx1_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv sim/OA22x2_ASAP7_75t_R.sv sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v)

# The register port leaves the top byte of the write data unread (its warning is
# waived here and reported); the package carries field widths no unit reads.
# The force store and the result unit take the tiles' words on the microprogram's fixed schedule, so
# the tiles' fout_valid and res_valid reach them unread. The tile bench checks those valids.
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*drnea_cfg.sv" -match "*cfg_wdata*"\nlint_off -rule UNUSEDSIGNAL -file "*drnea_fstore.sv" -match "*tile_fout_valid*"\nlint_off -rule UNUSEDSIGNAL -file "*drnea_result.sv" -match "*tile_res_valid*"\n' > "$build/lint.vlt"
verilator --lint-only -Wall "$build/lint.vlt" "${rtl[@]}" "${models[@]}" --top-module drnea > "$build/lint.log" 2>&1
lint=$?
echo "lint drnea: $([ $lint -eq 0 ] && echo PASS || echo "FAIL, see $build/lint.log")"

yosys -q -l "$build/parse.log" -p "read_slang ${rtl[*]} ${models[*]} --top drnea; hierarchy -check -top drnea" > /dev/null 2>&1
parse=$?
echo "read_slang drnea: $([ $parse -eq 0 ] && echo PASS || echo "FAIL, see $build/parse.log")"

rm -rf "$build/obj"
if ! timeout 1800 verilator --binary --timing --assert -Wno-fatal -j 3 --Mdir "$build/obj" -o top_smoke_tb \
    --top-module top_smoke_tb "${rtl[@]}" "${models[@]}" tb/unit/top_smoke_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build: FAIL"
  exit 2
fi

failed=0
for name in "${cases[@]}"; do
  log=$build/logs/$name.log
  timeout 600 "$build/obj/top_smoke_tb" "+case=$name" ${SMOKE_ARGS:-} > "$log" 2>&1
  if grep -q "^top_smoke_tb: PASS" "$log" && ! grep -q "%Error\|ERROR" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-18s %s  %s\n' "$name" "$verdict" "$(grep -h 'cycles rtl\|interval rtl' "$log" | sed 's/^top_smoke_tb: [^ ]* //' | tr '\n' ' ')"
done
echo "top_smoke: $((${#cases[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ] && [ $lint -eq 0 ] && [ $parse -eq 0 ]
