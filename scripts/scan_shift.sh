#!/bin/sh
# Scan shift simulation of a routed level (tile, the default, or top): every chain is flushed in
# Verilator with cell models made from the kit's typical Liberty. The top runs with the tiles' routed
# netlist, so its chains are checked through the tiles. With --break, one flop's SI is tied low in a
# copy of the level's netlist, and the run must then fail.
set -eu

level=tile
mode=normal
for argument in "$@"; do
  case $argument in
    tile|top) level=$argument ;;
    --break) mode=break ;;
    *) echo "scan shift: unknown argument $argument (tile, top, --break)" >&2; exit 1 ;;
  esac
done

# TOP_BUILD and TILE_BUILD name the levels' build folders; the work folder of a level in its default
# folder stays in build/scan_shift, that of any other in the level's own folder
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
tile_build=${TILE_BUILD:-build/drnea_tile}
if [ $level = tile ]; then
  build=$tile_build
  default=build/drnea_tile
  bench=drnea_tile_scan_tb
  chains=2
  sources="tb/scan/drnea_tile_scan_tb.sv tb/scan/ICGx1_ASAP7_75t_R.sv"
  netlists=$build/final.v
else
  build=${TOP_BUILD:-build/drnea}
  default=build/drnea
  bench=drnea_scan_tb
  chains=9
  sources="tb/scan/drnea_scan_tb.sv tb/scan/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.v sim/fakeram_256x128.v
           sim/fakeregfile_128x64.v $tile_build/final.v"
  netlists="$tile_build/final.v $build/final.v"
fi
if [ "$build" = $default ]; then
  work=${SCAN_WORK:-build/scan_shift/$level}
else
  work=${SCAN_WORK:-$build/scan_shift}
fi
netlist=$build/final.v
echo "scan shift: $level reads $(echo $netlists | sed "s/ /, /g"), chain lengths from $build/finish.log"

for file in $netlist $build/finish.log $sources; do
  if [ ! -s $file ]; then
    echo "scan shift: $file is missing" >&2
    exit 1
  fi
done
mkdir -p $work/lib

# cell models
if [ ! -s $work/cells.v ]; then
  for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      zcat $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz > $work/lib/${group}_${vt}.lib
    done
    cp $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib $work/lib/SEQ_${vt}.lib
  done
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(ls $work/lib/*.lib | tr '\n' ' '); write_verilog -noattr $work/cells.v.part"
  mv $work/cells.v.part $work/cells.v
fi

# Some Yosys builds give the flops a unit delay on their update, which Verilator refuses in a
# hierarchical block. The delay is taken out, as every clock path is plain gates without delay.
sed -i 's/<= #1 /<= /' $work/cells.v

# chain lengths from the layout's own walk of the chains, the last walk of each chain
lengths=""
chain=0
while [ $chain -lt $chains ]; do
  length=$(sed -n "s/^scan: chain $chain, \([0-9]*\) flops.*/\1/p; s/^scan: chain $chain, [0-9]* top flops, \([0-9]*\) in all.*/\1/p" \
    $build/finish.log | tail -1)
  if [ -z "$length" ]; then
    echo "scan shift: no length of chain $chain in $build/finish.log" >&2
    exit 1
  fi
  lengths="$lengths +chain$chain=$length"
  chain=$((chain + 1))
done

if [ $mode = break ]; then
  python3 - $netlist $work/final_broken.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pins = [m for m in re.finditer(r"\.SI\(([^()]*)\)", text)]
victim = pins[len(pins) // 3]
print(f"scan shift: SI of the flop at {victim.start()} tied low (was {victim.group(1).strip()})")
open(sys.argv[2], "w").write(text[:victim.start()] + ".SI(1'b0)" + text[victim.end():])
PY
  netlist=$work/final_broken.v
fi

# The data-flow graph optimization takes most of the verilation of a routed netlist, so it is left
# out, and the C++ is compiled without optimization, which the short flush does not need. At the top
# the tile is verilated once as a block of its own, as the flat design did not fit in memory.
hierarchy=""
if [ $level = top ]; then
  printf '`verilator_config\nhier_block -module "drnea_tile"\n' > $work/hierarchy.vlt
  hierarchy="--hierarchical $work/hierarchy.vlt"
fi
rm -rf $work/obj
verilator --binary --timing -fno-dfg -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique -j ${SCAN_THREADS:-8} --Mdir $work/obj $hierarchy \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module $bench $sources $work/cells.v $netlist \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; exit 1; }
status=0
timeout ${SCAN_TIMEOUT:-3600} $work/obj/V$bench +verilator+rand+reset+2 $lengths > $work/run.log 2>&1 || status=$?
cat $work/run.log
sed -n 's/^scan shift: chain \([0-9]*\), \([0-9]*\) flops, \([0-9]*\) bits compared, \([0-9]*\) mismatches$/FIGURE scan_chain\1_flops \2\nFIGURE scan_chain\1_mismatches \4/p' $work/run.log
if [ $status -ne 0 ] || ! grep -q '^scan shift: PASS$' $work/run.log; then
  echo "scan shift: $level FAIL (exit $status)" >&2
  exit 1
fi
