#!/bin/sh
# Scan shift simulation of the routed tile: both chains are flushed in Verilator with cell models
# made from the kit's typical Liberty. With --break, one flop's SI is tied low in a copy of the
# netlist, and the run must then fail.
set -eu

build=build/drnea_tile
work=$build/scan_sim
netlist=$build/final.v
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
mode=${1:-normal}

for file in $netlist $build/finish.log; do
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
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(ls $work/lib/*.lib | tr '\n' ' '); write_verilog -noattr $work/cells.v"
fi

# chain lengths from the layout's own walk of the chains
chain0=$(sed -n 's/^scan: chain 0, \([0-9]*\) flops.*/\1/p' $build/finish.log | tail -1)
chain1=$(sed -n 's/^scan: chain 1, \([0-9]*\) flops.*/\1/p' $build/finish.log | tail -1)
if [ -z "$chain0" ] || [ -z "$chain1" ]; then
  echo "scan shift: no chain lengths in $build/finish.log" >&2
  exit 1
fi

if [ "$mode" = "--break" ]; then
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

rm -rf $work/obj
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique -j 8 --Mdir $work/obj \
  --top-module drnea_tile_scan_tb \
  tb/scan/drnea_tile_scan_tb.sv tb/scan/ICGx1_ASAP7_75t_R.sv $work/cells.v $netlist \
  > $work/build.log 2>&1 || { tail -20 $work/build.log; exit 1; }
$work/obj/Vdrnea_tile_scan_tb +verilator+rand+reset+2 +chain0=$chain0 +chain1=$chain1
