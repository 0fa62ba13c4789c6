#!/bin/bash
# Structure rules of the register port and the two streams, and hand mutants of those units, each of which
# must break a structure rule or fail the unit bench io_tb, and fail on the named check where the list gives
# one. A module that rtl/ lacks is taken from
# build/unit_io/standin/ and named in the output; with neither the run fails. The bench itself runs from
# tb/unit/run_units.sh, and a mutant's bench builds on that build of io_tb, with the mutated unit in place
# of its file, and fails where that build is missing or stale.
# Usage: tb/unit/run_io.sh [structure]
#        tb/unit/run_io.sh mutants [--list] [NAME...]
# IO_BUILD=DIR builds into DIR instead of build/unit_io, IO_BENCH=DIR takes the build of io_tb from DIR
# instead of build/unit/io_tb.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${IO_BUILD:-$root/build/unit_io}"
bench="${IO_BENCH:-$root/build/unit/io_tb}"
standin="$build/standin"
sim=$root/tools/unit_sim.sh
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

sync=$(resolve drnea_sync)
reset_sync=$(resolve drnea_reset_sync)
gate="$(resolve drnea_clock_gate) $root/sim/ICGx1_ASAP7_75t_R.sv"

# structure of the register port and the streams, from the sources in a folder
# The raw reset pins may reach only the forced ports (cfg_ack, in_ready,
# out_valid), never a register. The host's pins may reach only cfg_clk
# registers, so that every crossing into clk starts from a register. Returns 1
# when a rule is broken and 2 when a check could not run.
structure() {
  local dir=$1 log=$2
  local storage='t:$*dff* t:$*dlatch* %u t:$sr %u t:$mem* %u'
  local cone='%co*:-[Q]'
  : > "$log"
  cat > "$log.cfg.ys" <<YS
read_slang $sync $gate $dir/drnea_cfg.sv --top drnea_cfg
hierarchy -top drnea_cfg
proc
flatten
opt_clean
select -set storage $storage
select -assert-any @storage
select -set raw w:cfg_rst_n_clear $cone
select -assert-any @raw w:cfg_ack %i
select -assert-none @raw @storage %i
select -set pins w:cfg_req w:cfg_we %u w:cfg_addr %u w:cfg_wdata %u $cone
select -assert-any @pins @storage %i
select -assert-none @pins @storage %i w:cfg_clk %co:+[CLK] %d
YS
  for module in drnea_stream_in drnea_stream_out; do
    local port=in_ready
    [ "$module" = drnea_stream_out ] && port=out_valid
    cat > "$log.$module.ys" <<YS
read_slang $dir/$module.sv --top $module
hierarchy -top $module
proc
opt_clean
select -set storage $storage
select -assert-any @storage
select -set raw w:rst_n_clear $cone
select -assert-any @raw w:$port %i
select -assert-none @raw @storage %i
YS
  done
  local result=0
  local name
  for script in "$log".cfg.ys "$log".drnea_stream_in.ys "$log".drnea_stream_out.ys; do
    name=$(basename "$script" .ys | sed 's/.*\.//')
    if ! timeout 600 yosys -q -p "script $script" > "$log.$name.out" 2>&1; then
      cat "$log.$name.out" >> "$log"
      if grep -q "Assertion failed: selection" "$log.$name.out"; then
        echo "structure rule broken: $name" >> "$log"
        [ $result -eq 0 ] && result=1
      else
        echo "structure check did not run: $name" >> "$log"
        result=2
      fi
    fi
  done
  return $result
}

# build io_tb with one unit taken from a folder and run it
simulate() {
  local dir=$1 out=$2 unit=$3 status=0
  "$sim" mutant "$out" "$bench" "$(resolve "$unit")" "$dir/$unit.sv" 2>> "$out/build.log" || status=$?
  case $status in
    0) ;;
    3) return 3 ;;
    *) return 2 ;;
  esac
  "$sim" run "$out" "$out/sim.log" 1 || return 1
  grep -q "io_tb: [0-9]* checks, 0 errors" "$out/sim.log" || return 1
}

# mutants: name, unit, text, replacement (each text occurs once in its unit), and the check that must fail
if [ "${1:-}" = mutants ]; then
  shift
  mutants="$build/mutants"
  listing=false
  if [ "${1:-}" = --list ]; then
    listing=true
    shift
  fi
  # a run of named mutants leaves the other folders alone, so that several can go side by side
  if [ $# -eq 0 ] && ! $listing; then
    rm -rf "$mutants"
  fi
  mkdir -p "$mutants"
  sources=""
  for unit in $own; do
    sources="$sources $(resolve "$unit")"
  done
  status=0
  list=$(python3 - "$mutants" "$listing" "$*" $sources <<'PY'
import os
import shutil
import sys

mutants = [
    ("ack_raw", "drnea_cfg", "assign cfg_ack = ack_sync && ack_seen && cfg_rst_n_clear;",
     "assign cfg_ack = ack_sync && ack_seen;"),
    ("count0", "drnea_stream_in", "load_left <= (beat[103:96] == 8'd0) ? 8'd1 : beat[103:96];",
     "load_left <= beat[103:96];"),
    ("ctxwait", "drnea_stream_in", "assign ctx_busy = ctx_in_use_other[load_ctx] || ctx_pending[load_ctx];",
     "assign ctx_busy = ctx_in_use_other[load_ctx];"),
    ("depth2", "drnea_stream_out", "{2'b00, in_flight}) < 3'd3);", "{2'b00, in_flight}) < 3'd2);"),
    ("err_prio", "drnea_cfg", "error_bits <= (error_bits & ~error_clear) | error_set;",
     "error_bits <= (error_bits | error_set) & ~error_clear;"),
    ("ir_raw", "drnea_stream_in", "assign in_ready = ready && rst_n_clear;", "assign in_ready = ready;"),
    ("joint_busy", "drnea_cfg", "assign joint_blocked = joint_write && ((sel_joint_ctx & ctx_in_use) != 2'b00);",
     "assign joint_blocked = 1'b0;"),
    ("ov_raw", "drnea_stream_out", "assign out_valid = entry_valid[0] && rst_n_clear;",
     "assign out_valid = entry_valid[0];"),
    ("passend", "drnea_stream_out", "beat_pass_end <= issue_last;", "beat_pass_end <= issue_last || issue_header;"),
    ("pop_noready", "drnea_stream_out", "assign pop = entry_valid[0] && out_ready;", "assign pop = entry_valid[0];"),
    ("qfull", "drnea_stream_in", "assign pass_push = pass_header && !q_valid;", "assign pass_push = pass_header;"),
    ("signext", "drnea_cfg", "read_value = {{8{base_acc_axis[a][23]}}, base_acc_axis[a]};",
     "read_value = {8'd0, base_acc_axis[a]};"),
    ("start1", "drnea_stream_in", "assign ready = start[1] &&", "assign ready = start[0] &&"),
    ("tv_busy", "drnea_cfg", "table_valid <= (table_valid & ctx_in_use) | (req_wdata[1:0] & ~ctx_in_use);",
     "table_valid <= req_wdata[1:0];"),
    ("unmapped", "drnea_cfg", "assign joint_index_ok = joint_index < 5'd24;",
     "assign joint_index_ok = joint_index < 5'd25;"),
    ("ready_pin", "drnea_stream_in", "assign take_beat = in_valid && ready;",
     "assign take_beat = in_valid && in_ready;"),
    ("pop_pin", "drnea_stream_out", "assign pop = entry_valid[0] && out_ready;",
     "assign pop = out_valid && out_ready;"),
    ("req_pin", "drnea_cfg", ".d     (host_req),", ".d     (cfg_req),"),
    ("addr_pin", "drnea_cfg", "req_addr <= host_addr;", "req_addr <= cfg_addr;"),
    ("req_reset", "drnea_cfg", "host_req <= cfg_req;", "host_req <= cfg_req && cfg_rst_n_sync;"),
    ("late_ack", "drnea_cfg",
     "          state <= ACKED;\n          ack_level <= 1'b1;\n        end\n        default: begin\n"
     "          if (!req_sync) begin\n            state <= IDLE;\n            ack_level <= 1'b0;\n",
     "          state <= ACKED;\n        end\n        default: begin\n          ack_level <= req_sync;\n"
     "          if (!req_sync) begin\n            state <= IDLE;\n"),
    # the register file's clock gate
    ("table_reset", "drnea_cfg", ".enable(transfer || !rst_n),", ".enable(transfer),",
     "u_cfg.u_table_gate: enable low in reset"),
    ("table_shift", "drnea_cfg", ".test_enable(scan_en),\n    .gated_clk(table_clk)",
     ".test_enable(1'b0),\n    .gated_clk(table_clk)", "u_cfg.u_table_gate: no clock pulse with scan_en high"),
    ("table_high", "drnea_cfg", ".enable(transfer || !rst_n),", ".enable(1'b1),",
     "u_cfg.u_table_gate: clock pulse with the enable low"),
    ("table_low", "drnea_cfg", ".enable(transfer || !rst_n),", ".enable(1'b0),",
     "u_cfg.u_table_gate: enable low in reset"),
    ("transfer_late", "drnea_cfg", "transfer <= req_sync || state == ACCESS;", "transfer <= state == ACCESS;",
     "transfer differs from a handshake state out of IDLE"),
    ("transfer_reset", "drnea_cfg", "transfer <= 1'b0;", "transfer <= 1'b1;",
     "transfer differs from a handshake state out of IDLE"),
]

folder, listing, selected, sources = sys.argv[1], sys.argv[2] == "true", sys.argv[3].split(), sys.argv[4:]
known = {name for name, *_ in mutants}
for name in selected:
    if name not in known:
        print(name, "-", "unknown")
for name, unit, text, replacement, *message in mutants:
    if selected and name not in selected:
        continue
    if listing:
        print(name)
        continue
    target = os.path.join(folder, name)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for source in sources:
        shutil.copy(source, target)
    path = os.path.join(target, unit + ".sv")
    code = open(path).read()
    if code.count(text) == 1:
        open(path, "w").write(code.replace(text, replacement))
        print(name, unit, "applied", *message)
    else:
        print(name, unit, "missing")
PY
)
  if $listing; then
    echo "$list"
    exit 0
  fi
  while read -r name unit applied message; do
    folder="$mutants/$name"
    if [ "$applied" = unknown ]; then
      echo "mutant $name: not in the list"
      status=1
      continue
    fi
    if [ "$applied" != applied ]; then
      echo "mutant $name ($unit): text not found once"
      status=1
      continue
    fi
    killed=""
    result=0
    structure "$folder" "$folder/structure.log" || result=$?
    case $result in
      0) ;;
      1) killed="structure" ;;
      *) echo "mutant $name ($unit): structure check did not run, see $folder/structure.log"; status=1; continue ;;
    esac
    result=0
    simulate "$folder" "$folder" "$unit" || result=$?
    rm -rf "$folder/obj"
    case $result in
      0) ;;
      1) killed="${killed:+$killed, }simulation ($(grep -m1 -E 'FAIL|fatal' "$folder/sim.log" || true))" ;;
      3) echo "mutant $name ($unit): no current build of io_tb (see $folder/build.log)"; status=1; continue ;;
      *) echo "mutant $name ($unit): build failed, see $folder/build.log"; status=1; continue ;;
    esac
    if [ -n "$message" ] && ! grep -qF "$message" "$folder/sim.log"; then
      echo "mutant $name ($unit): ${killed:-nothing} failed, but not on: $message (see $folder/sim.log)"
      status=1
    elif [ -n "$message" ]; then
      echo "mutant $name ($unit): killed by simulation on: $message"
    elif [ -n "$killed" ]; then
      echo "mutant $name ($unit): killed by $killed"
    else
      echo "mutant $name ($unit): SURVIVED"
      status=1
    fi
  done <<< "$list"
  exit $status
fi

if [ -n "${1:-}" ] && [ "$1" != structure ]; then
  echo "unknown mode $1" >&2
  exit 2
fi

if structure "$root/rtl" "$build/structure.log"; then
  echo "io structure: PASS"
else
  cat "$build/structure.log"
  echo "io structure: FAIL"
  exit 1
fi
