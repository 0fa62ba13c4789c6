#!/usr/bin/env python3
# usage: scripts/idle_power.py benches TILE_NETLIST WORK TILES
#        scripts/idle_power.py pins SOURCE TARGET MODEL... -- SCOPE=NETLIST...
#        scripts/idle_power.py figures WORK LIMIT_PCT FLOOR_PCT TILES
#        scripts/idle_power.py cut SOURCE TARGET SCOPE PREFIX
#
# Helpers of scripts/idle_power.sh: the two generated benches, the pin names of a dump, and the sums.
import re
import shutil
import sys


def fail(message):
    sys.exit(f"IDLE POWER FAIL: {message}")


def tile_ports(netlist):
    text = open(netlist).read()
    match = re.search(r"^module\s+drnea_tile\s*\((.*?)\);(.*?)^\s*wire\b", text, re.S | re.M)
    if not match:
        fail(f"no drnea_tile port list in {netlist}")
    order = [name.strip() for name in match.group(1).split(",")]
    widths = {}
    directions = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                match.group(2), re.M):
        directions[name] = direction
        widths[name] = int(msb) - int(lsb) + 1 if msb else 1
    if set(order) != set(directions):
        fail(f"the port list and the declarations of {netlist} differ")
    # the clock comes from the replay bench, and the scan outputs are the stitched chains, which the
    # RTL ties low
    inputs = [name for name in order if directions[name] == "input" and name != "clk"]
    outputs = [name for name in order if directions[name] == "output" and not name.startswith("scan_")]
    if "clk" not in directions or not inputs or not outputs:
        fail(f"{netlist} has no clk, inputs or outputs")
    return inputs, outputs, widths


def concatenation(prefix, names):
    return "{" + ", ".join(f"{prefix}{name}" for name in names) + "}"


def benches(netlist, work, tiles):
    inputs, outputs, widths = tile_ports(netlist)
    in_width = sum(widths[name] for name in inputs)
    out_width = sum(widths[name] for name in outputs)

    # top bench: the system bench with result headers, clock-enable duty, a dump window and a record
    # of every tile's ports
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("module drnea_power_tb;")
    add("")
    add("  drnea_tb u_bench ();")
    add("")
    add("  int headers = 0;")
    add("  always @(posedge u_bench.clk) begin")
    add("    if (u_bench.hdr_cycle.num() != headers) begin")
    add("      headers = u_bench.hdr_cycle.num();")
    add('      $display("power: result header %0d at %0.3f ns", headers, $realtime);')
    add("    end")
    add("  end")
    add("")
    add(f"  logic [{tiles - 1}:0] clk_en;")
    add("  assign clk_en = {" + ", ".join(f"u_bench.dut.u_tile_{k}.clk_en" for k in reversed(range(tiles))) + "};")
    add("  bit counting = 0;")
    add("  int cycles = 0;")
    add(f"  int enabled [{tiles}];")
    add("  always @(posedge u_bench.clk) begin")
    add("    if (counting) begin")
    add("      cycles++;")
    add(f"      for (int index = 0; index < {tiles}; index++) begin")
    add("        if (clk_en[index] === 1'b1) enabled[index]++;")
    add("      end")
    add("    end")
    add("  end")
    add("")
    add("  real dump_from;")
    add("  real dump_to;")
    add("  string dump_file;")
    add("  string duty;")
    add("  initial begin")
    add('    if ($value$plusargs("dump_from_ns=%f", dump_from)) begin')
    add('      if (!$value$plusargs("dump_to_ns=%f", dump_to) || !$value$plusargs("dump_file=%s", dump_file) || dump_to <= dump_from) begin')
    add('        $fatal(1, "power: a dump needs +dump_to_ns after +dump_from_ns and +dump_file");')
    add("      end")
    add("      foreach (enabled[index]) enabled[index] = 0;")
    add("      #(dump_from);")
    add("      $dumpfile(dump_file);")
    add("      $dumpvars(0, u_bench.dut);")
    add("      counting = 1;")
    add("      #(dump_to - dump_from);")
    add("      $dumpflush;")
    add('      duty = "";')
    add('      foreach (enabled[index]) duty = {duty, $sformatf(" %0.1f", 100.0 * enabled[index] / cycles)};')
    add('      $display("power: clock enable high in %0d cycles, %% by tile:%s", cycles, duty);')
    add('      $display("power: dumped %0.3f to %0.3f ns", dump_from, $realtime);')
    add("      $finish;")
    add("    end")
    add("  end")
    add("")
    add("  // Each tile's ports are written at every falling edge where they changed, for the replay of its")
    add("  // netlist. Inputs must change only at a rising edge, so the falling edge sees the values that the")
    add("  // next rising edge takes; a change anywhere else is counted and fails the run.")
    add("  string record_dir;")
    add(f"  int record_file [{tiles}];")
    add("  bit recording = 0;")
    add("  realtime last_rise = -1.0;")
    add("  int off_edge = 0;")
    add("  int changes = 0;")
    add("  always @(posedge u_bench.clk) last_rise = $realtime;")
    add("  realtime last_fall = 0.0;")
    add("  always @(negedge u_bench.clk) last_fall = $realtime;")
    add("")
    add("  initial begin")
    add('    if ($value$plusargs("record_dir=%s", record_dir)) begin')
    add(f"      for (int index = 0; index < {tiles}; index++) begin")
    add('        record_file[index] = $fopen($sformatf("%s/tile_%0d.txt", record_dir, index), "w");')
    add('        if (record_file[index] == 0) $fatal(1, "power: cannot write the port record of tile %0d", index);')
    add("      end")
    add("      recording = 1;")
    add("    end")
    add("  end")
    add("")
    for k in range(tiles):
        scope = f"u_bench.dut.u_tile_{k}."
        add("")
        add(f"  logic [{in_width - 1}:0] tile_{k}_in;")
        add(f"  logic [{out_width - 1}:0] tile_{k}_out;")
        add(f"  logic [{in_width - 1}:0] tile_{k}_in_written;")
        add(f"  logic [{out_width - 1}:0] tile_{k}_out_written;")
        add(f"  bit tile_{k}_started = 0;")
        add(f"  assign tile_{k}_in = {concatenation(scope, inputs)};")
        add(f"  assign tile_{k}_out = {concatenation(scope, outputs)};")
        add(f"  always @(tile_{k}_in) begin")
        add("    if (recording && last_rise >= 0.0) begin")
        add("      changes++;")
        add("      if ($realtime != last_rise) off_edge++;")
        add("    end")
        add("  end")
        add("  always @(negedge u_bench.clk) begin")
        add(f"    if (recording && (!tile_{k}_started || tile_{k}_in !== tile_{k}_in_written || tile_{k}_out !== tile_{k}_out_written)) begin")
        add(f'      $fwrite(record_file[{k}], "%0d %h %h\\n", longint\'($rtoi($realtime * 1000.0 + 0.5)), tile_{k}_in, tile_{k}_out);')
        add(f"      tile_{k}_in_written = tile_{k}_in;")
        add(f"      tile_{k}_out_written = tile_{k}_out;")
        add(f"      tile_{k}_started = 1;")
        add("    end")
        add("  end")
    add("")
    add("  // A record's last line repeats its last values at the last falling edge, so that the replay")
    add("  // can see that the record reaches the end of its window.")
    add("  final begin")
    add("    if (recording) begin")
    add('      $display("power: recorded tile ports, %0d input changes, %0d away from a rising edge", changes, off_edge);')
    for k in range(tiles):
        add(f'      $fwrite(record_file[{k}], "%0d %h %h\\n", longint\'($rtoi(last_fall * 1000.0 + 0.5)), tile_{k}_in_written, tile_{k}_out_written);')
    add(f"      for (int index = 0; index < {tiles}; index++) $fclose(record_file[index]);")
    add("    end")
    add("  end")
    add("")
    add("endmodule")
    open(f"{work}/drnea_power_tb.sv", "w").write("\n".join(lines) + "\n")

    # replay bench: one tile netlist driven from a record, with its outputs compared in the window
    connections = ["    .clk (clk)"]
    position = in_width
    for name in inputs:
        position -= widths[name]
        connections.append(f"    .{name} (stimulus[{position + widths[name] - 1}:{position}])")
    position = out_width
    for name in outputs:
        position -= widths[name]
        connections.append(f"    .{name} (observed[{position + widths[name] - 1}:{position}])")
    replay = f"""`timescale 1ns/1ps
module drnea_tile_replay;

  // the system bench's clock: rising edges at half periods, falling edges at whole ones
  logic clk;
  real period;
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  logic [{in_width - 1}:0] stimulus = '0;
  logic [{out_width - 1}:0] expected = '0;
  wire [{out_width - 1}:0] observed;

  drnea_tile u_tile (
{(","+chr(10)).join(connections)}
  );

  string record_file;
  real dump_from;
  real dump_to;
  string dump_file;
  bit comparing = 0;
  int compared = 0;
  int mismatches = 0;
  int misplaced = 0;

  always @(posedge clk) begin
    if (comparing) begin
      compared++;
      if (observed !== expected) begin
        mismatches++;
        if (mismatches <= 5) $display("replay: outputs %h, the RTL tile had %h at %0.3f ns", observed, expected, $realtime);
      end
    end
  end

  initial begin
    if (!$value$plusargs("record=%s", record_file) || !$value$plusargs("dump_from_ns=%f", dump_from)
        || !$value$plusargs("dump_to_ns=%f", dump_to) || !$value$plusargs("dump_file=%s", dump_file) || dump_to <= dump_from) begin
      $fatal(1, "replay: needs +record, +dump_from_ns, +dump_to_ns and +dump_file");
    end
    fork
      begin
        #(dump_from);
        $dumpfile(dump_file);
        $dumpvars(0, u_tile);
        comparing = 1;
        #(dump_to - dump_from);
        $dumpflush;
        $display("replay: %0d cycles compared, %0d with other outputs, %0d record lines off a falling edge", compared, mismatches, misplaced);
        $display("replay: dumped %0.3f to %0.3f ns", dump_from, $realtime);
        $finish;
      end
    join_none
  end

  int handle;
  longint at;
  longint now;
  logic [{in_width - 1}:0] value_in;
  logic [{out_width - 1}:0] value_out;
  initial begin
    handle = $fopen(record_file, "r");
    if (handle == 0) $fatal(1, "replay: cannot read %s", record_file);
    while ($fscanf(handle, "%d %h %h\\n", at, value_in, value_out) == 3) begin
      now = longint'($rtoi($realtime * 1000.0 + 0.5));
      if (at < now) $fatal(1, "replay: record line at %0d ps is out of order", at);
      #((at - now) / 1000.0);
      if (at % longint'($rtoi(period * 1000.0 + 0.5)) != 0) misplaced++;
      stimulus = value_in;
      expected = value_out;
    end
    if (at < longint'(dump_to * 1000.0)) $fatal(1, "replay: the record ends at %0d ps, before the window does", at);
  end

endmodule
"""
    open(f"{work}/drnea_tile_replay.sv", "w").write(replay)
    print(f"idle power: benches written, {len(inputs)} tile inputs ({in_width} bits) replayed, "
          f"{len(outputs)} outputs ({out_width} bits) compared")


def pins(arguments):
    # Each net of a netlist becomes the output pin that drives it. Loads take their driver's activity
    # in the power analysis, so one pin a net is enough.
    source, target = arguments[:2]
    split = arguments.index("--")
    model_files = arguments[2:split]
    scopes = dict(entry.split("=", 1) for entry in arguments[split + 1:])

    outputs = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*[#(;](.*?)^\s*endmodule", text, re.S | re.M):
            names = re.findall(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = set(names)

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
            fail(f"no driven net found in {path}")
        return found

    maps = {scope: drivers(path) for scope, path in scopes.items()}
    moved = {scope: {} for scope in scopes}

    # The simulator dumps the clocks, which the benches drive from delays, with no change after the
    # first value, and the ungated tree shares their codes. Those codes are dropped, so that the clock
    # network takes its activity from the clock definitions.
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
    if not clocks:
        fail(f"no clock in {source}")

    # The timer's reader takes the code after a real value as a statement of its own, so a code that
    # begins with '#' reads as a time step and stops it ("stoll"). Real variables and every variable
    # outside the analyzed scopes map to no pin of the netlist, so they are left out with their values.
    def analyzed(path):
        return any(path == scope or path.startswith(scope + "/") for scope in scopes)

    kept_codes = set()
    dropped_codes = set()
    dropped_real = 0
    dropped_outside = 0
    stack = []
    for line in header:
        words = line.split()
        if words[:1] == ["$scope"]:
            stack.append(words[2])
        elif words[:1] == ["$upscope"]:
            stack.pop()
        elif words[:1] == ["$var"]:
            if words[1] == "real":
                dropped_real += 1
                dropped_codes.add(words[3])
            elif not analyzed("/".join(stack)):
                dropped_outside += 1
                dropped_codes.add(words[3])
            else:
                kept_codes.add(words[3])
    # a code that an analyzed variable shares keeps its values
    dropped_codes -= kept_codes

    stack = []
    dropped_values = 0
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            words = line.split()
            if words[:1] == ["$var"] and (words[3] in clocks or words[3] in dropped_codes):
                continue
            if words[:1] == ["$scope"]:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                path = "/".join(stack)
                for instance, entries in moved.get(path, {}).items():
                    out.write("$scope module %s $end\n" % instance)
                    for code, pin in entries:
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
        for line in vcd:
            first = line[:1]
            if first in "bBrR":
                code = line.split()[1] if " " in line.strip() else ""
            elif first in "01xXzZ":
                code = line[1:].strip()
            else:
                out.write(line)
                continue
            if code in dropped_codes:
                dropped_values += 1
                continue
            out.write(line)
    for scope in scopes:
        count = sum(len(entries) for entries in moved[scope].values())
        if count == 0:
            fail(f"no net of {scope} in {source}")
        print("idle power: %s, %d nets of %s given their driver pins" % (target, count, scope))
    print("idle power: %s, %d real variables and %d variables outside the analyzed scopes left out, "
          "%d value changes with them" % (target, dropped_real, dropped_outside, dropped_values))


def cut(source, target, scope, prefix):
    # a bad input for the annotation floor: the dump without the nets of the instances under SCOPE whose
    # names begin with PREFIX
    stack = []
    codes = set()
    kept = set()
    header = 0
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            header += 1
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$var"]:
                path = "/".join(stack)
                if path.startswith(scope + "/") and path[len(scope) + 1:].startswith(prefix):
                    codes.add(words[3])
                    continue
                kept.add(words[3])
            out.write(line)
            if words[:1] == ["$enddefinitions"]:
                break
        codes -= kept
        if not codes:
            fail(f"no net of {scope}/{prefix}* in {source}")
        for line in vcd:
            first = line[:1]
            if first in "bBrR" and line.split()[1:2] and line.split()[1] in codes:
                continue
            if first in "01xXzZ" and line[1:].strip() in codes:
                continue
            out.write(line)
    print(f"idle power: {target}, {len(codes)} nets of {scope}/{prefix}* cut out")


def figures(work, limit, floor, tiles):
    windows = open(f"{work}/windows.txt").read().split()
    if len(windows) != 4:
        fail(f"{work}/windows.txt does not hold two windows")
    full_from, full_to, idle_from, idle_to = (float(value) for value in windows)
    print("FIGURE full_window_ns %.0f" % (full_to - full_from))
    print("FIGURE idle_window_ns %.0f" % (idle_to - idle_from))

    def row(path, level, window):
        text = open(path).read()
        pattern = (r"^power %s %s total ([-\d.e+]+) macro ([-\d.e+]+) pad ([-\d.e+]+) annotated (\d+) "
                   r"unannotated (\d+) drivers (\d+) unannotated_drivers (\d+)$" % (re.escape(level), window))
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"no {window} figures of {level} in {path}")
        total, macro, pad = (float(value) for value in match.groups()[:3])
        annotated, unannotated, drivers, missing = (int(value) for value in match.groups()[3:])
        share = 100.0 * (drivers - missing) / drivers
        print("idle power: %s %s window, %d pins annotated, %d unannotated, %d of %d output pins annotated (%.2f%%)"
              % (level, window, annotated, unannotated, drivers - missing, drivers, share))
        if share < floor:
            low.append("%s %s %.2f%%" % (level, window, share))
        return total - macro - pad, macro, annotated, unannotated, share

    cells = {}
    low = []
    for window in ("full", "idle"):
        power, macro, annotated, unannotated, share = row(f"{work}/power_top.log", "top", window)
        print("FIGURE %s_top_cell_power_mw %.4f" % (window, 1e3 * power))
        print("FIGURE %s_top_macro_power_mw %.4f" % (window, 1e3 * macro))
        print("FIGURE %s_top_pins_annotated %d" % (window, annotated))
        print("FIGURE %s_top_pins_unannotated %d" % (window, unannotated))
        print("FIGURE %s_top_outputs_annotated_pct %.2f" % (window, share))
        tile_powers = []
        tile_annotated = set()
        tile_shares = []
        for tile in range(tiles):
            power_tile, _, annotated, _, share = row(f"{work}/power_tiles.log", f"tile_{tile}", window)
            tile_powers.append(power_tile)
            tile_annotated.add(annotated)
            tile_shares.append(share)
        if len(tile_annotated) != 1:
            fail(f"the tiles' {window} dumps annotate different pin counts {sorted(tile_annotated)}")
        print("FIGURE %s_tile_cell_power_mw %s" % (window, " ".join("%.4f" % (1e3 * value) for value in tile_powers)))
        print("FIGURE %s_tile_pins_annotated %d" % (window, tile_annotated.pop()))
        print("FIGURE %s_tile_outputs_annotated_pct %.2f" % (window, min(tile_shares)))
        cells[window] = power + sum(tile_powers)
        print("FIGURE %s_tiles_cell_power_mw %.4f" % (window, 1e3 * sum(tile_powers)))
        print("FIGURE %s_cell_power_mw %.4f" % (window, 1e3 * cells[window]))
    if low:
        fail("annotated output pins below the floor of %.2f%%: %s" % (floor, ", ".join(low)))
    if cells["full"] <= 0:
        fail("full-load power is %g W" % cells["full"])
    ratio = 100.0 * cells["idle"] / cells["full"]
    print("FIGURE idle_to_full_pct %.2f" % ratio)
    if ratio > limit:
        fail("idle power is %.2f%% of full load, above %.1f%%" % (ratio, limit))
    print("IDLE POWER PASS")


def main():
    if len(sys.argv) < 2:
        fail("no command given to scripts/idle_power.py")
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "benches" and len(arguments) == 3:
        benches(arguments[0], arguments[1], int(arguments[2]))
    elif command == "pins" and "--" in arguments:
        pins(arguments)
    elif command == "cut" and len(arguments) == 4:
        cut(*arguments)
    elif command == "figures" and len(arguments) == 4:
        figures(arguments[0], float(arguments[1]), float(arguments[2]), int(arguments[3]))
    else:
        fail(f"bad arguments to scripts/idle_power.py {command}")


if __name__ == "__main__":
    main()
