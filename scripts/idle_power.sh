#!/usr/bin/env bash
# Standard-cell power of the routed design in two windows of the system bench's workload run: a window
# of back-to-back passes and the idle window that the bench marks. Each window is dumped as VCD by a
# run of its own, and OpenROAD reports power at TT with the extracted parasitics of each level.
#
# Verilator ran out of memory on the top and twelve tile netlists together (32 GB and still growing
# after 17 minutes), so each level is taken on its own. The simulation runs the top's routed netlist
# with the routed netlist of u_tile_0 and the RTL of the other eleven tiles. The top's cells are
# reported with the tiles as macros, and the tile's cells from u_tile_0's activity, counted twelve
# times. The run prints each tile's clock-enable duty in both windows, which shows how far the other
# tiles follow u_tile_0.
set -euo pipefail

top=build/drnea
tile=build/drnea_tile
work=${POWER_WORK:-build/idle_power}
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
threads=${POWER_THREADS:-2}
full_passes=${POWER_FULL_PASSES:-2}
bench_source=${POWER_BENCH:-tb/drnea_tb.sv}
limit_pct=15.0
tiles=12

fail() {
  echo "IDLE POWER FAIL: $*" >&2
  exit 1
}

# --reuse-dumps takes the VCD files of an earlier run in the work folder and repeats only the power
reuse=0
for argument in "$@"; do
  case $argument in
    --reuse-dumps) reuse=1 ;;
    *) fail "unknown argument $argument" ;;
  esac
done

for tool in verilator yosys openroad python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
for file in $top/final.v $top/final.spef $tile/final.v $tile/final.spef $tile/views/drnea_tile.lef \
            $tile/views/drnea_tile_tt.lib $bench_source sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.v \
            sim/fakeram_256x128.v sim/fakeregfile_128x64.v constraints/drnea.func.sdc \
            constraints/drnea_tile.func.sdc scripts/idle_power.tcl rtl/drnea_pkg.sv rtl/drnea_ucode_pkg.sv; do
  [ -s $file ] || fail "$file is missing or empty"
done
mkdir -p $work/lib $work/inputs

bench() {
  timeout ${POWER_SIM_TIMEOUT:-7200} $work/obj/Vdrnea_power_tb +test=workload +period_ns=1 \
    +verilator+rand+reset+2 +verilator+seed+1 "$@"
}

simulate() {
  # Both levels are copied first, so that a layout written during the run cannot mix into it.
  cp $top/final.v $work/inputs/drnea.v
  cp $top/final.spef $work/inputs/drnea.spef
  cp $tile/final.v $work/inputs/drnea_tile.v
  cp $tile/final.spef $work/inputs/drnea_tile.spef
  cp $tile/views/drnea_tile.lef $tile/views/drnea_tile_tt.lib $work/inputs/

  # u_tile_0 as its netlist, under a name of its own, and the other tiles as RTL
  python3 - $work/inputs $work <<'PY'
import re, sys
inputs, work = sys.argv[1:3]
tile = open(inputs + "/drnea_tile.v").read()
tile, count = re.subn(r"^module drnea_tile \(", "module drnea_tile_gates (", tile, flags=re.M)
if count != 1:
    sys.exit("IDLE POWER FAIL: no single drnea_tile module in the tile netlist")
open(work + "/drnea_tile_gates.v", "w").write(tile)
top = open(inputs + "/drnea.v").read()
top, count = re.subn(r"^(\s*)drnea_tile u_tile_0 \(", r"\1drnea_tile_gates u_tile_0 (", top, flags=re.M)
if count != 1:
    sys.exit("IDLE POWER FAIL: no single u_tile_0 in the top netlist")
open(work + "/drnea_sim.v", "w").write(top)
PY
  rtl_files="rtl/drnea_pkg.sv rtl/drnea_ucode_pkg.sv"
  for file in rtl/*.sv; do
    case $file in
      rtl/drnea.sv|rtl/drnea_pkg.sv|rtl/drnea_ucode_pkg.sv) ;;
      *) rtl_files="$rtl_files $file" ;;
    esac
  done

  # cell models
  if [ ! -s $work/cells.v ]; then
    for vt in RVT LVT SLVT; do
      for group in AO INVBUF OA SIMPLE; do
        zcat $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz > $work/lib/${group}_${vt}.lib
      done
      cp $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib $work/lib/SEQ_${vt}.lib
    done
    TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(ls $work/lib/*.lib | tr '\n' ' '); write_verilog -noattr $work/cells.v.part" \
      || fail "cell models could not be made"
    mv $work/cells.v.part $work/cells.v
  fi

  # bench wrapper
  # The wrapper reports each result header from the bench's own record. In a dump run it writes the
  # design's signals between two times, counts the cycles in which each tile's clock enable is high,
  # and then stops the run.
  cat > $work/drnea_power_tb.sv <<'EOF'
`timescale 1ns/1ps
module drnea_power_tb;

  drnea_tb u_bench ();

  int headers = 0;
  always @(posedge u_bench.clk) begin
    if (u_bench.hdr_cycle.num() != headers) begin
      headers = u_bench.hdr_cycle.num();
      $display("power: result header %0d at %0.3f ns", headers, $realtime);
    end
  end

  logic [11:0] clk_en;
  assign clk_en = {u_bench.dut.u_tile_11.clk_en, u_bench.dut.u_tile_10.clk_en, u_bench.dut.u_tile_9.clk_en,
                   u_bench.dut.u_tile_8.clk_en, u_bench.dut.u_tile_7.clk_en, u_bench.dut.u_tile_6.clk_en,
                   u_bench.dut.u_tile_5.clk_en, u_bench.dut.u_tile_4.clk_en, u_bench.dut.u_tile_3.clk_en,
                   u_bench.dut.u_tile_2.clk_en, u_bench.dut.u_tile_1.clk_en, u_bench.dut.u_tile_0.clk_en};
  bit counting = 0;
  int cycles = 0;
  int enabled [12];
  always @(posedge u_bench.clk) begin
    if (counting) begin
      cycles++;
      for (int index = 0; index < 12; index++) begin
        if (clk_en[index] === 1'b1) enabled[index]++;
      end
    end
  end

  real dump_from;
  real dump_to;
  string dump_file;
  string duty;
  initial begin
    if ($value$plusargs("dump_from_ns=%f", dump_from)) begin
      if (!$value$plusargs("dump_to_ns=%f", dump_to) || !$value$plusargs("dump_file=%s", dump_file) || dump_to <= dump_from) begin
        $fatal(1, "power: a dump needs +dump_to_ns after +dump_from_ns and +dump_file");
      end
      foreach (enabled[index]) enabled[index] = 0;
      #(dump_from);
      $dumpfile(dump_file);
      $dumpvars(0, u_bench.dut);
      counting = 1;
      #(dump_to - dump_from);
      $dumpflush;
      duty = "";
      foreach (enabled[index]) duty = {duty, $sformatf(" %0.1f", 100.0 * enabled[index] / cycles)};
      $display("power: clock enable high in %0d cycles, %% by tile:%s", cycles, duty);
      $display("power: dumped %0.3f to %0.3f ns", dump_from, $realtime);
      $finish;
    end
  end

endmodule
EOF

  # Only the nets are traced, not the pins of every cell model, whose trace code was some 2 GB of C++.
  # The dumps are given pin names afterwards.
  printf '`verilator_config\ntracing_off -file "*/cells.v"\n' > $work/trace.vlt

  # build, again whenever a netlist or a model changes
  sources="$work/trace.vlt $work/drnea_power_tb.sv $bench_source sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.v sim/fakeram_256x128.v
           sim/fakeregfile_128x64.v $rtl_files $work/cells.v $work/drnea_tile_gates.v $work/drnea_sim.v"
  stamp=$(cat $sources | md5sum | cut -c1-32)
  if [ ! -x $work/obj/Vdrnea_power_tb ] || [ "$(cat $work/build.stamp 2>/dev/null)" != "$stamp" ]; then
    rm -rf $work/obj $work/build.stamp
    start=$(date +%s)
    # The data-flow graph optimization takes most of the verilation of a routed netlist, and far more
    # than its share as the netlist grows, so it is left out. Optimized, the C++ of the netlists took
    # over ten minutes a file, so it is compiled without.
    verilator --binary --timing --trace --trace-underscore -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -j $threads --Mdir $work/obj \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module drnea_power_tb $sources > $work/build.log 2>&1 \
      || { tail -20 $work/build.log; fail "the netlist bench did not build"; }
    echo "idle power: bench built in $(( $(date +%s) - start )) s"
    echo $stamp > $work/build.stamp
  fi

  # whole workload without a dump, for the windows
  start=$(date +%s)
  bench > $work/whole.log 2>&1 || { tail -20 $work/whole.log; fail "the workload run on the netlist failed"; }
  echo "idle power: workload run in $(( $(date +%s) - start )) s"
  grep -q '^BENCH PASS$' $work/whole.log || { grep -m 10 'ERROR\|BENCH' $work/whole.log; fail "the workload run on the netlist did not pass"; }
  idle_from=$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$/\1/p' $work/whole.log)
  idle_to=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$/\1/p' $work/whole.log)
  headers=$(sed -n 's/^power: result header [0-9]* at \([0-9.]*\) ns$/\1/p' $work/whole.log)
  header_count=$(echo "$headers" | grep -c . || true)
  [ -n "$idle_from" ] && [ -n "$idle_to" ] || fail "no idle window in $work/whole.log"
  [ $header_count -ge $((full_passes + 2)) ] || fail "$header_count result headers, too few for a window of $full_passes passes"

  # full load: whole pass intervals in the middle of the back-to-back run
  first=$(( (header_count - full_passes) / 2 ))
  full_from=$(echo "$headers" | sed -n "${first}p")
  full_to=$(echo "$headers" | sed -n "$((first + full_passes))p")
  echo "idle power: full-load window $full_from to $full_to ns (result headers $first to $((first + full_passes)) of $header_count), idle window $idle_from to $idle_to ns"

  rm -f $work/full.vcd $work/idle.vcd
  bench +dump_from_ns=$full_from +dump_to_ns=$full_to +dump_file=$work/full.vcd > $work/full.log 2>&1 &
  full_job=$!
  bench +dump_from_ns=$idle_from +dump_to_ns=$idle_to +dump_file=$work/idle.vcd > $work/idle.log 2>&1 &
  idle_job=$!
  wait $full_job || { tail -5 $work/full.log; fail "the full-load dump run failed"; }
  wait $idle_job || { tail -5 $work/idle.log; fail "the idle dump run failed"; }
  for window in full idle; do
    grep -q '^power: dumped' $work/$window.log || fail "the $window run stopped before its window ended"
    [ -s $work/$window.vcd ] || fail "$work/$window.vcd is missing or empty"
  done

  # the dump runs must follow the same course as the whole run
  for window in full idle; do
    expected=$(grep '^power: result header' $work/$window.log | tail -1)
    grep -qxF "$expected" $work/whole.log || fail "the $window run departs from the whole run at '$expected'"
    grep '^power: clock enable high' $work/$window.log | sed "s/^power: /idle power: $window window, /"
  done
  echo "idle power: dumps $(du -h $work/full.vcd | cut -f1) and $(du -h $work/idle.vcd | cut -f1), in $(( $(date +%s) - start )) s"

  # Each net of the two netlists becomes the output pin that drives it. Loads take their driver's
  # activity in the power analysis, so one pin a net is enough.
  for window in full idle; do
    python3 - $work/$window.vcd $work/${window}_pins.vcd $work/cells.v sim/fakeram_256x64.v sim/fakeram_256x128.v \
      sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.sv $work/inputs/drnea_tile.v -- \
      drnea_power_tb/u_bench/dut=$work/inputs/drnea.v drnea_power_tb/u_bench/dut/u_tile_0=$work/inputs/drnea_tile.v <<'PY' \
      || fail "the $window dump could not be given pin names"
import re, shutil, sys

source, target = sys.argv[1:3]
split = sys.argv.index("--")
model_files, scopes = sys.argv[3:split], dict(entry.split("=", 1) for entry in sys.argv[split + 1:])

# output ports of every cell, memory, clock gate and tile
outputs = {}
for path in model_files:
    text = open(path).read()
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[#(;](.*?)^\s*endmodule", text, re.S | re.M):
        names = re.findall(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
        outputs[match.group(1)] = set(names)
outputs["drnea_tile_gates"] = outputs.get("drnea_tile", set())

def net_name(text):
    return text.strip().lstrip("\\").strip()

def drivers(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, instance, connections = match.groups()
        if master not in outputs:
            continue
        instance = net_name(instance)
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if pin not in outputs[master] or not value:
                continue
            if value.startswith("{"):
                nets = [net_name(v) for v in value[1:-1].split(",")]
                for index, net in enumerate(nets):
                    found[net] = (instance, "%s[%d]" % (pin, len(nets) - 1 - index))
            else:
                found[net_name(value)] = (instance, pin)
    if not found:
        sys.exit("IDLE POWER FAIL: no driven net found in %s" % path)
    return found

maps = {scope: drivers(path) for scope, path in scopes.items()}
moved = {scope: {} for scope in scopes}

# The simulator dumps the clocks, which the bench drives from delays, with no change after the first
# value, and the ungated tree shares their codes. Those codes are dropped, so that the clock network
# takes its activity from the clock definitions.
with open(source) as vcd:
    header = []
    for line in vcd:
        header.append(line)
        if line.startswith("$enddefinitions"):
            break
clocks = set()
stack = []
for line in header:
    words = line.split()
    if words[:1] == ["$scope"]:
        stack.append(words[2])
    elif words[:1] == ["$upscope"]:
        stack.pop()
    elif words[:1] == ["$var"] and "/".join(stack) in scopes and words[4] in ("clk", "cfg_clk"):
        clocks.add(words[3])
if len(clocks) < 2:
    sys.exit("IDLE POWER FAIL: no clk and cfg_clk in %s" % source)

stack = []
with open(source) as vcd, open(target, "w") as out:
    for line in vcd:
        words = line.split()
        if words[:1] == ["$var"] and words[3] in clocks:
            continue
        if words[:1] == ["$scope"]:
            stack.append(words[2])
        elif words[:1] == ["$upscope"]:
            path = "/".join(stack)
            for instance, pins in moved.get(path, {}).items():
                out.write("$scope module %s $end\n" % instance)
                for code, pin in pins:
                    out.write("$var wire 1 %s %s $end\n" % (code, pin))
                out.write("$upscope $end\n")
            stack.pop()
        elif words[:1] == ["$var"] and words[2] == "1":
            path = "/".join(stack)
            if path in maps and words[4] in maps[path]:
                instance, pin = maps[path][words[4]]
                moved[path].setdefault(instance, []).append((words[3], pin))
                continue
        out.write(line)
        if words[:1] == ["$enddefinitions"]:
            break
    shutil.copyfileobj(vcd, out)
for scope in scopes:
    count = sum(len(pins) for pins in moved[scope].values())
    if count == 0:
        sys.exit("IDLE POWER FAIL: no net of %s in %s" % (scope, source))
    print("idle power: %s, %d nets of %s given their driver pins" % (target, count, scope))
PY
  done
  echo "$full_from $full_to $idle_from $idle_to" > $work/windows.txt
}

if [ $reuse = 1 ]; then
  for file in $work/inputs/drnea.v $work/inputs/drnea.spef $work/inputs/drnea_tile.v $work/inputs/drnea_tile.spef \
              $work/inputs/drnea_tile.lef $work/inputs/drnea_tile_tt.lib $work/full_pins.vcd $work/idle_pins.vcd \
              $work/windows.txt; do
    [ -s $file ] || fail "$file is missing, so the dumps cannot be reused"
  done
else
  simulate
fi
read full_from full_to idle_from idle_to < $work/windows.txt

# power at TT, one session for each level
start=$(date +%s)
for level in top tile; do
  POWER_WORK=$work POWER_LEVEL=$level POWER_THREADS=1 timeout ${POWER_STA_TIMEOUT:-5400} \
    openroad -exit -no_init scripts/idle_power.tcl > $work/power_$level.log 2>&1 &
  eval ${level}_job=$!
done
wait $top_job || { tail -20 $work/power_top.log; fail "the power run of the top failed"; }
wait $tile_job || { tail -20 $work/power_tile.log; fail "the power run of the tile failed"; }
echo "idle power: power runs in $(( $(date +%s) - start )) s"

python3 - $work $limit_pct $tiles $full_from $full_to $idle_from $idle_to <<'PY'
import re, sys
work = sys.argv[1]
limit = float(sys.argv[2])
tiles = int(sys.argv[3])
full_from, full_to, idle_from, idle_to = (float(v) for v in sys.argv[4:8])
print("FIGURE full_window_ns %.0f" % (full_to - full_from))
print("FIGURE idle_window_ns %.0f" % (idle_to - idle_from))
cells = {}
for window in ("full", "idle"):
    cells[window] = 0.0
    for level, count in (("top", 1), ("tile", tiles)):
        text = open("%s/power_%s.log" % (work, level)).read()
        pattern = r"^power %s %s total ([-\d.e+]+) macro ([-\d.e+]+) pad ([-\d.e+]+) annotated (\d+) unannotated (\d+)$" % (level, window)
        match = re.search(pattern, text, re.M)
        if not match:
            sys.exit("IDLE POWER FAIL: no %s figures of the %s in %s/power_%s.log" % (window, level, work, level))
        total, macro, pad = (float(v) for v in match.groups()[:3])
        annotated, unannotated = (int(v) for v in match.groups()[3:])
        power = total - macro - pad
        cells[window] += count * power
        print("FIGURE %s_%s_cell_power_mw %.4f" % (window, level, 1e3 * power))
        if level == "top":
            print("FIGURE %s_top_macro_power_mw %.4f" % (window, 1e3 * macro))
        print("FIGURE %s_%s_pins_annotated %d" % (window, level, annotated))
        print("FIGURE %s_%s_pins_unannotated %d" % (window, level, unannotated))
    print("FIGURE %s_cell_power_mw %.4f" % (window, 1e3 * cells[window]))
if cells["full"] <= 0:
    sys.exit("IDLE POWER FAIL: full-load power is %g W" % cells["full"])
ratio = 100.0 * cells["idle"] / cells["full"]
print("FIGURE idle_to_full_pct %.2f" % ratio)
if ratio > limit:
    sys.exit("IDLE POWER FAIL: idle power is %.2f%% of full load, above %.1f%%" % (ratio, limit))
print("IDLE POWER PASS")
PY
