#!/usr/bin/env bash
# Standard-cell power of the routed design in two windows of the system bench's workload run: the
# back-to-back passes from the first result header to the last, and the idle window that the bench
# marks. OpenROAD reports power at TT with the extracted parasitics of each level.
#
# Verilator ran out of memory on the top and twelve tile netlists together (32 GB and still growing
# after 17 minutes), so the levels are simulated apart. The top's routed netlist runs the workload
# with the RTL of all twelve tiles, and every tile's ports are recorded at each clock. The tile's
# routed netlist then replays each tile's record on its own, with its outputs compared against the RTL
# tile's in every cycle of the window, so each tile is counted from its own activity.
set -euo pipefail

# TOP_BUILD and TILE_BUILD name the levels' build folders. The default top keeps its work folder in
# build/, any other top has it in its own folder.
top=${TOP_BUILD:-build/drnea}
tile=${TILE_BUILD:-build/drnea_tile}
if [ "$top" = build/drnea ]; then
  work=${POWER_WORK:-build/idle_power}
else
  work=${POWER_WORK:-$top/idle_power}
fi
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
threads=${POWER_THREADS:-3}
bench_source=${POWER_BENCH:-tb/drnea_tb.sv}
limit_pct=15.0
# least share of output pins annotated, at each level and window (run record r19)
floor_pct=99.3
tiles=12

fail() {
  echo "IDLE POWER FAIL: $*" >&2
  exit 1
}

# --reuse-dumps takes the dumps of an earlier run in the work folder and repeats only the power
reuse=0
for argument in "$@"; do
  case $argument in
    --reuse-dumps) reuse=1 ;;
    *) fail "unknown argument $argument" ;;
  esac
done

# POWER_IDLE_WINDOW=FROM:TO (ns) replaces the bench's idle window, to see the check fail on a busy one
idle_window=${POWER_IDLE_WINDOW:-}
if [ -n "$idle_window" ] && ! [[ $idle_window =~ ^[0-9]+(\.[0-9]+)?:[0-9]+(\.[0-9]+)?$ ]]; then
  fail "POWER_IDLE_WINDOW must be FROM:TO in ns, not '$idle_window'"
fi
[ "$threads" -ge 1 ] 2>/dev/null || fail "POWER_THREADS must be a positive count"

echo "idle power: reads $top/final.v, $top/final.spef, $tile/final.v, $tile/final.spef, $tile/views/drnea_tile.lef," \
     "$tile/views/drnea_tile_tt.lib; work folder $work"
for tool in verilator yosys openroad python3 timeout xargs; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
for file in $top/final.v $top/final.spef $tile/final.v $tile/final.spef $tile/views/drnea_tile.lef \
            $tile/views/drnea_tile_tt.lib $bench_source sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.v \
            sim/fakeram_256x128.v sim/fakeregfile_128x64.v constraints/drnea.func.sdc \
            constraints/drnea_tile.func.sdc scripts/idle_power.tcl scripts/idle_power.py rtl/drnea_pkg.sv \
            rtl/drnea_ucode_pkg.sv; do
  [ -s $file ] || fail "$file is missing or empty"
done
mkdir -p $work/lib $work/inputs $work/records $work/tiles

bench() {
  timeout ${POWER_SIM_TIMEOUT:-7200} $work/obj/Vdrnea_power_tb +test=workload +period_ns=1 \
    +verilator+rand+reset+2 +verilator+seed+1 "$@"
}

# build of a bench, again whenever one of its sources changes
build() {
  local name=$1 folder=$2 jobs=$3
  shift 3
  local stamp
  stamp=$(cat "$@" | md5sum | cut -c1-32)
  if [ -x $folder/V$name ] && [ "$(cat $folder.stamp 2>/dev/null)" = "$stamp" ]; then
    return 0
  fi
  rm -rf $folder $folder.stamp
  local start
  start=$(date +%s)
  # The data-flow graph optimization takes most of the verilation of a routed netlist, and far more
  # than its share as the netlist grows, so it is left out. Optimized, the C++ of the netlists took
  # over ten minutes a file, so it is compiled without.
  verilator --binary --timing --trace --trace-underscore -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -j $jobs --Mdir $folder \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module $name "$@" > $folder.log 2>&1 \
    || { tail -20 $folder.log; return 1; }
  echo "idle power: $name built in $(( $(date +%s) - start )) s"
  echo $stamp > $folder.stamp
}

simulate() {
  # Both levels are copied first, so that a layout written during the run cannot mix into it.
  cp $top/final.v $work/inputs/drnea.v
  cp $top/final.spef $work/inputs/drnea.spef
  cp $tile/final.v $work/inputs/drnea_tile.v
  cp $tile/final.spef $work/inputs/drnea_tile.spef
  cp $tile/views/drnea_tile.lef $tile/views/drnea_tile_tt.lib $work/inputs/
  grep -q '^module drnea ' $work/inputs/drnea.v || fail "no drnea module in the top netlist"
  [ "$(grep -c '^ *drnea_tile u_tile_[0-9]* (' $work/inputs/drnea.v)" = $tiles ] \
    || fail "the top netlist does not hold $tiles tile instances"

  # Slew repair can size a clock gate up. Each larger gate gets the ICGx1 model under its own name.
  : > $work/icg.sv
  for cell in $(grep -ho '\bICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*\b' $work/inputs/drnea.v $work/inputs/drnea_tile.v | sort -u); do
    [ $cell = ICGx1_ASAP7_75t_R ] && continue
    sed "s/^module ICGx1_ASAP7_75t_R /module $cell /" sim/ICGx1_ASAP7_75t_R.sv >> $work/icg.sv
    grep -q "^module $cell " $work/icg.sv || fail "no model could be made for $cell"
  done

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

  python3 scripts/idle_power.py benches $work/inputs/drnea_tile.v $work $tiles

  # Only the top's nets are traced, not the pins of every cell model, whose trace code was some 2 GB
  # of C++, nor the RTL tiles, whose netlists are traced in their replays. The dumps are given pin
  # names afterwards.
  printf '`verilator_config\ntracing_off -file "*/cells.v"\ntracing_off -file "*/rtl/*"\n' > $work/top.vlt
  printf '`verilator_config\ntracing_off -file "*/cells.v"\n' > $work/tile.vlt

  # the top's bench and the tile's replay side by side, the replay on one job
  top_jobs=$(( threads > 1 ? threads - 1 : 1 ))
  build drnea_power_tb $work/obj $top_jobs $work/top.vlt $work/drnea_power_tb.sv $bench_source sim/ICGx1_ASAP7_75t_R.sv $work/icg.sv \
    sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v $rtl_files $work/cells.v $work/inputs/drnea.v &
  top_build=$!
  build drnea_tile_replay $work/replay 1 $work/tile.vlt $work/drnea_tile_replay.sv sim/ICGx1_ASAP7_75t_R.sv $work/icg.sv $work/cells.v $work/inputs/drnea_tile.v &
  replay_build=$!
  top_status=0
  replay_status=0
  wait $top_build || top_status=$?
  wait $replay_build || replay_status=$?
  [ $top_status = 0 ] || fail "the top's netlist bench did not build"
  [ $replay_status = 0 ] || fail "the tile's replay bench did not build"

  # whole workload without a dump, for the windows and the tiles' records
  start=$(date +%s)
  rm -f $work/records/*
  bench +record_dir=$work/records > $work/whole.log 2>&1 || { tail -20 $work/whole.log; fail "the workload run on the netlist failed"; }
  echo "idle power: workload run in $(( $(date +%s) - start )) s"
  grep -q '^BENCH PASS$' $work/whole.log || { grep -m 10 'ERROR\|BENCH' $work/whole.log; fail "the workload run on the netlist did not pass"; }
  record=$(grep '^power: recorded tile ports' $work/whole.log) || fail "the workload run wrote no tile record"
  echo "idle power: ${record#power: }"
  [[ $record =~ ,\ 0\ away\ from ]] || fail "tile inputs changed away from a rising edge, so a record cannot replay them"
  for index in $(seq 0 $((tiles - 1))); do
    [ -s $work/records/tile_$index.txt ] || fail "no record of tile $index"
  done

  # full load: every pass interval of the back-to-back run
  headers=$(sed -n 's/^power: result header [0-9]* at \([0-9.]*\) ns$/\1/p' $work/whole.log)
  header_count=$(echo "$headers" | grep -c . || true)
  [ $header_count -ge 2 ] || fail "$header_count result headers, too few for a full-load window"
  full_from=$(echo "$headers" | head -1)
  full_to=$(echo "$headers" | tail -1)
  if [ -n "$idle_window" ]; then
    idle_from=${idle_window%:*}
    idle_to=${idle_window#*:}
    echo "idle power: idle window set by POWER_IDLE_WINDOW, not by the bench"
  else
    idle_from=$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$/\1/p' $work/whole.log)
    idle_to=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$/\1/p' $work/whole.log)
    [ -n "$idle_from" ] && [ -n "$idle_to" ] || fail "no idle window in $work/whole.log"
  fi
  python3 -c "import sys; a, b, c, d = map(float, sys.argv[1:]); sys.exit(not (a < b and c < d))" \
    $full_from $full_to $idle_from $idle_to || fail "a window ends before it starts"
  echo "idle power: full-load window $full_from to $full_to ns ($((header_count - 1)) pass intervals between" \
       "result headers 1 and $header_count), idle window $idle_from to $idle_to ns"

  # the top in both windows
  start=$(date +%s)
  rm -f $work/full.vcd $work/idle.vcd $work/tiles/*
  bench +dump_from_ns=$full_from +dump_to_ns=$full_to +dump_file=$work/full.vcd > $work/full.log 2>&1 &
  full_job=$!
  bench +dump_from_ns=$idle_from +dump_to_ns=$idle_to +dump_file=$work/idle.vcd > $work/idle.log 2>&1 &
  idle_job=$!
  full_status=0
  idle_status=0
  wait $full_job || full_status=$?
  wait $idle_job || idle_status=$?
  [ $full_status = 0 ] || { tail -5 $work/full.log; fail "the full-load dump run failed"; }
  [ $idle_status = 0 ] || { tail -5 $work/idle.log; fail "the idle dump run failed"; }
  for window in full idle; do
    grep -q '^power: dumped' $work/$window.log || fail "the $window run stopped before its window ended"
    [ -s $work/$window.vcd ] || fail "$work/$window.vcd is missing or empty"
    expected=$(grep '^power: result header' $work/$window.log | tail -1 || true)
    if [ -n "$expected" ]; then
      grep -qxF "$expected" $work/whole.log || fail "the $window run departs from the whole run at '$expected'"
    fi
    grep '^power: clock enable high' $work/$window.log | sed "s/^power: /idle power: $window window, /"
  done

  # each tile's netlist in both windows, from its own record
  for index in $(seq 0 $((tiles - 1))); do
    for window in full idle; do
      eval "from=\$${window}_from to=\$${window}_to"
      echo "$index $window $from $to"
    done
  done > $work/tiles/jobs.txt
  xargs -P $threads -L 1 sh -c 'timeout ${POWER_SIM_TIMEOUT:-7200} "$0"/replay/Vdrnea_tile_replay +period_ns=1 \
      +verilator+rand+reset+2 +verilator+seed+1 +record="$0"/records/tile_$1.txt +dump_from_ns=$3 +dump_to_ns=$4 \
      +dump_file="$0"/tiles/$1_$2.vcd > "$0"/tiles/$1_$2.log 2>&1' $work < $work/tiles/jobs.txt \
    || true
  mismatched=""
  while read -r index window from to; do
    log=$work/tiles/${index}_$window.log
    grep -q '^replay: dumped' $log || { tail -5 $log; fail "the replay of tile $index in the $window window failed"; }
    [ -s $work/tiles/${index}_$window.vcd ] || fail "no dump of tile $index in the $window window"
    result=$(grep '^replay: [0-9]* cycles compared' $log) || fail "no comparison in $log"
    [[ $result =~ ,\ 0\ with\ other\ outputs,\ 0\ record ]] || mismatched="$mismatched $index/$window"
  done < $work/tiles/jobs.txt
  [ -z "$mismatched" ] || fail "replayed tile netlists departed from the RTL tiles in$mismatched (see $work/tiles)"
  echo "idle power: $((2 * tiles)) tile replays matched the RTL tiles' outputs in every cycle of their windows"
  echo "idle power: dumps and replays in $(( $(date +%s) - start )) s"

  # Each net becomes the output pin that drives it.
  models="$work/cells.v sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.sv $work/icg.sv $work/inputs/drnea_tile.v"
  for window in full idle; do
    python3 scripts/idle_power.py pins $work/$window.vcd $work/${window}_pins.vcd $models -- \
      drnea_power_tb/u_bench/dut=$work/inputs/drnea.v || fail "the $window dump could not be given pin names"
  done
  while read -r index window from to; do
    echo "$work/tiles/${index}_$window.vcd $work/tiles/${index}_${window}_pins.vcd"
  done < $work/tiles/jobs.txt \
    | xargs -P $threads -L 1 sh -c 'python3 scripts/idle_power.py pins $0 $1 '"$models"' -- \
        drnea_tile_replay/u_tile='"$work"'/inputs/drnea_tile.v > $1.log 2>&1 || { cat $1.log; exit 255; }' \
    || fail "a tile dump could not be given pin names"
  rm -f $work/tiles/*_full.vcd $work/tiles/*_idle.vcd
  echo "$full_from $full_to $idle_from $idle_to" > $work/windows.txt
}

if [ $reuse = 1 ]; then
  for file in $work/inputs/drnea.v $work/inputs/drnea.spef $work/inputs/drnea_tile.v $work/inputs/drnea_tile.spef \
              $work/inputs/drnea_tile.lef $work/inputs/drnea_tile_tt.lib $work/full_pins.vcd $work/idle_pins.vcd \
              $work/windows.txt $work/tiles/jobs.txt; do
    [ -s $file ] || fail "$file is missing, so the dumps cannot be reused"
  done

  # dumps of another layout would be reported as this one's
  for pair in drnea.v:$top/final.v drnea.spef:$top/final.spef drnea_tile.v:$tile/final.v \
              drnea_tile.spef:$tile/final.spef drnea_tile.lef:$tile/views/drnea_tile.lef \
              drnea_tile_tt.lib:$tile/views/drnea_tile_tt.lib; do
    cmp -s $work/inputs/${pair%%:*} ${pair#*:} || fail "$work/inputs/${pair%%:*} differs from ${pair#*:}, so the dumps cannot be reused"
  done
  while read -r index window from to; do
    [ -s $work/tiles/${index}_${window}_pins.vcd ] || fail "no dump of tile $index in the $window window to reuse"
  done < $work/tiles/jobs.txt
else
  simulate
fi

# Power at TT, one session for the top and the tiles' dumps shared among the others, one thread each.
# A tile's report takes about two minutes whatever its dump, so the sessions are what the run time is.
start=$(date +%s)
rm -f $work/power_*.log
POWER_WORK=$work POWER_LEVEL=top POWER_THREADS=1 timeout ${POWER_STA_TIMEOUT:-5400} \
  openroad -exit -no_init scripts/idle_power.tcl > $work/power_top.log 2>&1 &
top_job=$!
sessions=$(( threads > 1 ? threads - 1 : 1 ))
tile_jobs=""
for session in $(seq 0 $((sessions - 1))); do
  dumps=$(awk -v n=$sessions -v s=$session '(NR - 1) % n == s { printf "%s:%s ", $1, $2 }' $work/tiles/jobs.txt)
  POWER_WORK=$work POWER_LEVEL=tile POWER_THREADS=1 POWER_TILE_DUMPS="$dumps" timeout ${POWER_STA_TIMEOUT:-5400} \
    openroad -exit -no_init scripts/idle_power.tcl > $work/power_tiles_$session.log 2>&1 &
  tile_jobs="$tile_jobs $!"
done
failed=""
wait $top_job || failed="$failed top"
for job in $tile_jobs; do
  wait $job || failed="$failed tiles"
done
[ -z "$failed" ] || { tail -n 20 $work/power_*.log; fail "power runs failed:$failed"; }
cat $work/power_tiles_*.log > $work/power_tiles.log
echo "idle power: power runs in $(( $(date +%s) - start )) s"

echo "idle power: method: the top's routed netlist ran the workload with RTL tiles, whose ports were recorded,"
echo "idle power: and each tile's routed netlist replayed its own record, so every tile counts its own activity"
echo "idle power: left out: memories and tile macro views, and glitches, since the simulation has zero delay;"
echo "idle power: clock nets ahead of the gates take the clock definitions' activity, and the replayed tile"
echo "idle power: inputs change at the falling edge, half a cycle after they did in the workload run"
python3 scripts/idle_power.py figures $work $limit_pct $floor_pct $tiles
