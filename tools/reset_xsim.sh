#!/bin/sh
# usage: tools/reset_xsim.sh LEVEL [--netlist final|synth] [--break] [--out DIR]
# Four-state reset simulation of a level's netlist in poppy, from unknown flops. With --break, one
# control register has its data pin joined to its own output in a copy of the netlist, so that it
# never leaves X, and the run must then fail. RESET_XSIM_PLUSARGS goes to the bench, for example
# +reset_cycles=N.
set -eu

level=${1:?usage: tools/reset_xsim.sh LEVEL [--netlist final|synth] [--break] [--out DIR]}
shift
kind=final
broken=no
out=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) kind=$2; shift 2 ;;
    --break) broken=yes; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "reset xsim: unknown option $1" >&2; exit 2 ;;
  esac
done

case $level in
  drnea) bench=tb/reset/drnea_reset_xsim_tb.sv; top=drnea_reset_xsim_tb; victim='u_stream_out.entry_valid[0]' ;;
  drnea_tile) bench=tb/reset/drnea_tile_reset_xsim_tb.sv; top=drnea_tile_reset_xsim_tb; victim='res_sat' ;;
  *) echo "reset xsim: no bench for level $level" >&2; exit 2 ;;
esac

# netlists: the top takes the tile's netlist of the same kind; TOP_BUILD and TILE_BUILD name the
# levels' build folders
tile_build=${TILE_BUILD:-build/drnea_tile}
if [ $level = drnea ]; then
  build=${TOP_BUILD:-build/drnea}
  netlists="$tile_build/$kind.v $build/$kind.v"
else
  build=$tile_build
  netlists=$build/$kind.v
fi
netlist=$build/$kind.v
out=${out:-$build/reset_xsim}
echo "reset xsim: $level reads $(echo $netlists | sed "s/ /, /g")"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in $netlists $bench sim/ICGx1_ASAP7_75t_R.sv rtl/drnea_pkg.sv; do
  if [ ! -s $file ]; then
    echo "reset xsim: FAIL, $file is missing" >&2
    exit 2
  fi
done
if ! command -v poppy > /dev/null; then
  echo "reset xsim: FAIL, poppy is not on the path" >&2
  exit 2
fi
mkdir -p $out/cells

# cell models of the three flavours from the kit's RVT models, renamed; the project's own model of the
# clock gate replaces the kit's, whose latch table the bench does not need
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    source=$(ls $cells/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    if [ -z "$source" ]; then
      echo "reset xsim: FAIL, no $group models in $cells" >&2
      exit 2
    fi
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e "/^module ICGx1_ASAP7_75t_$vt\b/,/^endmodule/d" $source > $out/cells/${group}_$vt.v
  done
done
if grep -q "^module ICGx1_ASAP7_75t_R\b" $out/cells/*.v; then
  echo "reset xsim: FAIL, the kit's ICGx1 model was not taken out" >&2
  exit 2
fi

if [ $broken = yes ]; then
  python3 - $netlist $out/broken.v "$victim" <<'PY'
import re, sys
source, target, victim = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(victim) + r"\$\S*\s*\((.*?)\);", re.S | re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"reset xsim: register {victim} not found in {source}")
body = match.group(1)
output = re.search(r"\.QN?\(([^()]*)\)", body)
data = re.search(r"\.D\(([^()]*)\)", body)
if not output or not data:
    sys.exit(f"reset xsim: register {victim} has no D or Q pin")
print(f"reset xsim: D of {victim} joined to its output {output.group(1).strip()} (was {data.group(1).strip()})")
cut = body[:data.start()] + f".D({output.group(1)})" + body[data.end():]
open(target, "w").write(text[:match.start(1)] + cut + text[match.end(1):])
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
  echo rtl/drnea_pkg.sv
  for file in $netlists; do
    echo $file
  done
  echo $bench
} > $out/files.f

# a run that ends without its verdict line is a failure
status=0
timeout ${RESET_XSIM_TIMEOUT:-3600} poppy sim -f $out/files.f --top $top --threads ${RESET_XSIM_THREADS:-2} \
  ${RESET_XSIM_PLUSARGS:-} > $out/sim.log 2>&1 || status=$?
grep -E "^reset xsim:|^FIGURE|Error|error" $out/sim.log | head -40
if [ $status -ne 0 ]; then
  echo "reset xsim: FAIL, the simulator exited with $status (see $out/sim.log)" >&2
  exit 1
fi
if ! grep -q "^reset xsim: PASS" $out/sim.log; then
  echo "reset xsim: FAIL, no verdict in $out/sim.log" >&2
  exit 1
fi
