#!/bin/sh
# usage: tools/scan_flush.sh LEVEL [--break] [--out DIR]
# Scan flush of a level's routed netlist in poppy, from unknown flops, with every chain shifted at once.
# The top runs with the tile's routed netlist, so its chains are checked through the tiles. With
# --break, one flop's SI is tied low in a copy of the level's netlist, and the run must then fail.
set -eu

level=${1:?usage: tools/scan_flush.sh LEVEL [--break] [--out DIR]}
shift
broken=no
out=
while [ $# -gt 0 ]; do
  case $1 in
    --break) broken=yes; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "scan flush: unknown option $1" >&2; exit 2 ;;
  esac
done

case $level in
  drnea) bench=tb/scan/drnea_scan_tb.sv; top=drnea_scan_tb; chains=9 ;;
  drnea_tile) bench=tb/scan/drnea_tile_scan_tb.sv; top=drnea_tile_scan_tb; chains=2 ;;
  *) echo "scan flush: no bench for level $level" >&2; exit 2 ;;
esac

# TOP_BUILD and TILE_BUILD name the levels' build folders
tile_build=${TILE_BUILD:-build/drnea_tile}
if [ $level = drnea ]; then
  build=${TOP_BUILD:-build/drnea}
  netlists="$tile_build/final.v $build/final.v"
else
  build=$tile_build
  netlists=$build/final.v
fi
netlist=$build/final.v
out=${out:-$build/scan_flush}
# a metal-only ECO's folder has no finishing log; its stage walks the chains again after the edit
walk=$build/finish.log
if [ -e $build/eco_metal.log ]; then
  walk=$build/eco_metal.log
fi
echo "scan flush: $level reads $(echo $netlists | sed "s/ /, /g"), chain lengths from $walk"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in $netlists $walk $bench sim/ICGx1_ASAP7_75t_R.sv; do
  if [ ! -s $file ]; then
    echo "scan flush: FAIL, $file is missing" >&2
    exit 2
  fi
done
if ! command -v poppy > /dev/null; then
  echo "scan flush: FAIL, poppy is not on the path" >&2
  exit 2
fi
mkdir -p $out/cells

# cell models of the three flavours from the kit's RVT models, with the project's clock gate
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    source=$(ls $cells/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    if [ -z "$source" ]; then
      echo "scan flush: FAIL, no $group models in $cells" >&2
      exit 2
    fi
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e "/^module ICGx1_ASAP7_75t_$vt\b/,/^endmodule/d" $source > $out/cells/${group}_$vt.v
  done
done
if grep -q "^module ICGx1_ASAP7_75t_R\b" $out/cells/*.v; then
  echo "scan flush: FAIL, the kit's ICGx1 model was not taken out" >&2
  exit 2
fi

# chain lengths from the layout's last walk of the chains
lengths=""
chain=0
while [ $chain -lt $chains ]; do
  length=$(sed -n -e "s/^scan: chain $chain, \([0-9]*\) flops.*/\1/p" \
                  -e "s/^scan: chain $chain, [0-9]* top flops, \([0-9]*\) in all\$/\1/p" \
                  $walk | tail -1)
  if [ -z "$length" ]; then
    echo "scan flush: FAIL, no length of chain $chain in $walk" >&2
    exit 2
  fi
  lengths="$lengths +chain$chain=$length"
  chain=$((chain + 1))
done

if [ $broken = yes ]; then
  python3 - $netlist $out/broken.v <<'PY'
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if not pins:
    sys.exit(f"scan flush: no SI pin in {source}")
victim = pins[len(pins) // 3]
owner = re.findall(r"^\s*\w+\s+(\S+)\s*\(", text[:victim.start()], re.M)[-1]
print(f"scan flush: SI of {owner} tied low (was {victim.group(1).strip()})")
open(target, "w").write(text[:victim.start()] + ".SI(1'b0)" + text[victim.end():])
PY
  netlists=$(echo $netlists | sed "s#$netlist\$#$out/broken.v#")
fi

# file list
{
  echo "--timescale 1ns/1ps"
  echo "-nospecify"
  ls $out/cells/*.v
  echo sim/ICGx1_ASAP7_75t_R.sv
  if [ $level = drnea ]; then
    echo sim/fakeram_256x64.v
    echo sim/fakeram_256x128.v
    echo sim/fakeregfile_128x64.v
  fi
  for file in $netlists; do
    echo $file
  done
  echo $bench
} > $out/files.f

# every chain needs its own line and the verdict, or the run fails
status=0
timeout ${SCAN_FLUSH_TIMEOUT:-1800} poppy sim -f $out/files.f --top $top --seed ${SCAN_FLUSH_SEED:-1} \
  --threads ${SCAN_FLUSH_THREADS:-2} $lengths > $out/sim.log 2>&1 || status=$?
grep -E "^scan shift:|Error|error" $out/sim.log | head -60 || true
sed -n 's/^scan shift: chain \([0-9]*\), \([0-9]*\) flops, [0-9]* bits compared, \([0-9]*\) mismatches$/FIGURE scan_chain\1_flops \2\nFIGURE scan_chain\1_mismatches \3/p' \
  $out/sim.log
reported=$(grep -c "^scan shift: chain [0-9]*, [0-9]* flops, [0-9]* bits compared, [0-9]* mismatches$" $out/sim.log || true)
if [ $status -ne 0 ]; then
  echo "scan flush: $level FAIL, the simulator exited with $status (see $out/sim.log)" >&2
  exit 1
fi
if [ "$reported" -ne $chains ] || ! grep -q "^scan shift: PASS$" $out/sim.log; then
  echo "scan flush: $level FAIL, $reported of $chains chains reported or no verdict (see $out/sim.log)" >&2
  exit 1
fi
echo "scan flush: $level PASS"
