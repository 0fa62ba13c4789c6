#!/usr/bin/env python3
import os
import re
import struct
import subprocess
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = ("TECH_LEF", "SC_LEF_FILES", "ADDITIONAL_LEFS", "LIB_FILES", "FAST_LIB_FILES", "ADDITIONAL_LIBS")


class CheckError(Exception):
    pass


def flow_settings(level="drnea"):
    # the flow's own file and library lists, unless the caller has set them already
    missing = [name for name in SETTINGS if name not in os.environ]
    settings = dict(os.environ)
    if not missing:
        return settings
    config = f"flow/{level}/config.mk"
    if not os.path.isfile(os.path.join(ROOT, config)):
        raise CheckError(f"no flow settings {config}")
    rule = "print-%: ; @echo '$*=$($*)'"
    command = ["make", "-s", "--no-print-directory", "-f", "tools/flow.mk", f"DESIGN_CONFIG={config}", "--eval", rule]
    result = subprocess.run(command + [f"print-{name}" for name in missing], capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise CheckError(f"flow settings not read: {result.stderr.strip()}")
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = " ".join(value.split())
    for name in missing:
        if not settings.get(name):
            raise CheckError(f"flow setting {name} not found")
    return settings


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")


def run_timer(script, environment, log, timeout):
    # The stage lists read the layout's own databases, which only the flow's timer reads, so the command
    # is named by the caller (the flow's make target passes its own) and never guessed.
    if not os.environ.get("TIMER"):
        raise CheckError("TIMER is not set: name the command of the flow's timer")
    command = os.environ["TIMER"].split() + ["-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"no timer {command[0]}: set TIMER")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} ran past {timeout} s, see {log}")
    lines = open(log).read().splitlines()
    failures = [line for line in lines if line.startswith("CENSUS FAIL")]
    if failures:
        raise CheckError(f"{script}: {failures[0][len('CENSUS FAIL '):]} (see {log})")
    census = [line for line in lines if line.startswith("CENSUS ")]
    if result.returncode != 0 or not census or census[-1] != "CENSUS done":
        tail = "\n".join(lines[-10:])
        raise CheckError(f"{script} failed with status {result.returncode}, see {log}\n{tail}")
    return census


def read_table(path, columns, numeric=()):
    # every line must carry exactly the columns of the header, and numbers where numbers belong
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != list(columns):
        raise CheckError(f"{path} does not begin with the columns {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}: unparsed line {number}: {line}")
        row = dict(zip(columns, fields))
        for name in numeric:
            try:
                row[name] = float(row[name])
            except ValueError:
                raise CheckError(f"{path}: unparsed line {number}: {name} is '{row[name]}'")
        rows.append(row)
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def write_table(path, source, label, columns, rows):
    with open(path, "w") as handle:
        handle.write(f"# written by {source} from the {label}\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(text(value) for value in row) + "\n")


def text(value):
    if isinstance(value, float):
        return f"{value:.1f}"
    return str(value)


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def summary(values):
    # count, min, 10th percentile, median, 90th percentile, max, mean
    if not values:
        raise CheckError("an empty group of values")
    return (len(values), min(values), quantile(values, 0.1), quantile(values, 0.5), quantile(values, 0.9),
            max(values), sum(values) / len(values))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def def_components(path, wanted):
    # die and the placement of every component in wanted, a set of masters or names
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    die = None
    units = None
    places = {}
    inside = False
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            words = pending.split(None, 3)
            record = pending
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"{path}: unparsed component {record.strip()}")
            name, master = words[1].replace("\\", ""), words[2]
            if name not in wanted and master not in wanted:
                continue
            match = component.search(record.replace("\n", " "))
            if not match:
                raise CheckError(f"{path}: {name} is not placed")
            places[name] = (master, int(match.group(4)), int(match.group(5)), match.group(6))
    if units is None or die is None or not inside:
        raise CheckError(f"{path}: no units, die area or components")
    scale = 1.0 / units
    return [value * scale for value in die], {name: (master, x * scale, y * scale, orient)
                                              for name, (master, x, y, orient) in places.items()}


GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100", ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00001 00010 00010 00100 01000 01000 10000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "=": "00000 00000 11111 00000 11111 00000 00000",
    ",": "00000 00000 00000 00000 01100 00100 01000", "%": "11000 11001 00010 00100 01000 10011 00011",
}


class Picture:
    def __init__(self, width, height, background=(255, 255, 255)):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(background) * (width * height))

    def box(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 <= x0 or y1 <= y0:
            return
        span = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x0, y0, x1, y1, colour):
        self.box(x0, y0, x1, y0 + 1, colour)
        self.box(x0, y1 - 1, x1, y1, colour)
        self.box(x0, y0, x0 + 1, y1, colour)
        self.box(x1 - 1, y0, x1, y1, colour)

    def write(self, x, y, words, colour=(0, 0, 0), scale=2):
        for character in words.upper():
            rows = GLYPHS.get(character)
            if rows is None:
                raise CheckError(f"no glyph for '{character}'")
            for row, bits in enumerate(rows.split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * scale, y + row * scale, x + (column + 1) * scale, y + (row + 1) * scale,
                                 colour)
            x += 6 * scale

    def save(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(words, scale=2):
    return len(words) * 6 * scale


STOPS = ((48, 18, 59), (70, 134, 251), (27, 229, 181), (164, 252, 60), (251, 185, 56), (228, 68, 10), (122, 4, 3))


def colour_of(share):
    # blue for early through green to red for late
    share = min(1.0, max(0.0, share)) * (len(STOPS) - 1)
    index = min(len(STOPS) - 2, int(share))
    part = share - index
    return tuple(int(low + (high - low) * part) for low, high in zip(STOPS[index], STOPS[index + 1]))
