#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--vcd", required=True)
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--scope", required=True)
parser.add_argument("--saif", required=True)
parser.add_argument("--units", required=True)
arguments = parser.parse_args()


def fail(reason):
    print(f"ACTIVITY FAIL {reason}")
    sys.exit(1)


# DECLARATIONS
# A code that several scopes declare (a port and the net on it) is one signal, counted in each scope.
scopes = []
variables = collections.defaultdict(list)
width_of = {}
timescale = None
tokens = []
with open(arguments.vcd) as vcd:
    for line in vcd:
        if line.startswith("$enddefinitions"):
            break
        tokens += line.split()
    body = vcd.read()

position = 0
while position < len(tokens):
    token = tokens[position]
    if token == "$timescale":
        timescale = "".join(tokens[position + 1:tokens.index("$end", position)])
    elif token == "$scope":
        scopes.append(tokens[position + 2])
    elif token == "$upscope":
        scopes.pop()
    elif token == "$var":
        end = tokens.index("$end", position)
        kind, width, code, name = tokens[position + 1:position + 5]
        if kind != "real":
            lsb = 0
            if end - position > 5:
                lsb = int(re.match(r"\[(-?\d+)(?::(-?\d+))?\]", tokens[position + 5]).groups()[-1] or 0)
            variables[code].append((".".join(scopes), name, int(width), lsb))
            width_of[code] = int(width)
        position = end
    position += 1

scale = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", timescale or "")
if not scale:
    fail(f"vcd={arguments.vcd}: no timescale")
per_ns = 1e-9 / (int(scale.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[scale.group(2)])
start = round(arguments.from_ns * per_ns)
end = round(arguments.to_ns * per_ns)
period = round(arguments.period_ns * per_ns)
cycles = (end - start) / period

# MACROS
# A macro is a scope with the kit RAM's pins. It reads at each rising edge of its clock where chip enable
# was high and write enable low just before the edge. Only its pins are written out, because its other
# variables belong to the model.
pins = collections.defaultdict(dict)
for code, declarations in variables.items():
    for scope, name, width, lsb in declarations:
        if name in ("clk", "ce_in", "we_in", "rd_out"):
            pins[scope][name] = (code, width)
macros = {scope: found for scope, found in pins.items() if len(found) == 4}
MACRO_PINS = ("rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in")
watched = {found[pin][0] for found in macros.values() for pin in ("clk", "ce_in", "we_in")}
reads = collections.Counter()
edges = []

# CHANGES
# Toggles count in (start, end] and high time over [start, end], as the power check counts them. The
# values at the first time stamp are those before the window.
value = {}
toggles = {code: [0] * width for code, width in width_of.items()}
high = {code: [0] * width for code, width in width_of.items()}
since = {}
first = None
now = None


def settle(code, new, time):
    old = value.get(code)
    if old is None:
        value[code] = new
        since[code] = max(time, start)
        return
    if old == new:
        return
    counted = time > start
    held = max(time, start) - since[code]
    bits = old
    while bits:
        bit = (bits & -bits).bit_length() - 1
        high[code][bit] += held
        bits &= bits - 1
    since[code] = max(time, start)
    changed = old ^ new
    while changed and counted:
        bit = (changed & -changed).bit_length() - 1
        toggles[code][bit] += 1
        changed &= changed - 1
    value[code] = new


def edge_reads(before, time):
    if not start < time <= end:
        return
    readers = collections.Counter()
    rising = False
    for scope, found in macros.items():
        clock = found["clk"][0]
        if before.get(clock) == 0 and value.get(clock) == 1:
            rising = True
            if before.get(found["ce_in"][0]) == 1 and before.get(found["we_in"][0]) == 0:
                reads[scope] += 1
                readers[found["rd_out"][1]] += 1
    if rising:
        edges.append([time, readers[64], readers[128]])


before = {}
for line in body.splitlines():
    if not line or line[0] == "$":
        continue
    if line[0] == "#":
        if now is not None:
            edge_reads(before, now)
        now = int(line[1:])
        first = now if first is None else first
        before = {code: value.get(code) for code in watched}
        continue
    if line[0] in "bB":
        bits, code = line[1:].split()
        new = int(bits.replace("x", "0").replace("z", "0"), 2)
    elif line[0] in "rR":
        continue
    else:
        new = 1 if line[0] == "1" else 0
        code = line[1:].strip()
    if code in width_of:
        settle(code, new, now)
edge_reads(before, now)

if first is None or first >= start or now != end:
    fail(f"vcd={arguments.vcd}: it spans {first} to {now}, not from before {start} to {end}")
for code in value:
    held = end - since[code]
    bits = value[code]
    while bits:
        bit = (bits & -bits).bit_length() - 1
        high[code][bit] += held
        bits &= bits - 1

# SAIF
def tree():
    return collections.defaultdict(tree)


def escape(text):
    return re.sub(r"([\[\]()\\./])", r"\\\1", text)


prefix = arguments.scope.split(".")
root = tree()
nets = collections.defaultdict(list)
for code, declarations in variables.items():
    for scope, name, width, lsb in declarations:
        path = scope.split(".")[1:]
        if path[:len(prefix)] != prefix or (scope in macros and name not in MACRO_PINS):
            continue
        node = root
        for part in path:
            node = node[part]
        nets[tuple(path)].append((name, code, width, lsb))

duration = end - start
lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "scripts/activity_saif.py")',
         "(DIVIDER / )", f"(TIMESCALE {scale.group(1)} {scale.group(2)})", f"(DURATION {duration})"]


def write_scope(node, path, depth):
    indent = "  " * depth
    lines.append(f"{indent}(INSTANCE {escape(path[-1])}")
    if nets.get(tuple(path)):
        lines.append(f"{indent}  (NET")
        for name, code, width, lsb in sorted(nets[tuple(path)]):
            for bit in range(width):
                label = escape(name) + (f"\\[{lsb + bit}\\]" if width > 1 else "")
                one = high[code][bit]
                lines.append(f"{indent}    ({label} (T0 {duration - one}) (T1 {one}) (TX 0) (TC {toggles[code][bit]}))")
        lines.append(f"{indent}  )")
    for child in sorted(node):
        write_scope(node[child], path + [child], depth + 1)
    lines.append(f"{indent})")


node = root
for depth, part in enumerate(prefix[:-1]):
    lines.append(f"{'  ' * (depth + 1)}(INSTANCE {escape(part)}")
    node = node[part]
if not node.get(prefix[-1]):
    fail(f"vcd={arguments.vcd}: no scope {arguments.scope}")
write_scope(node[prefix[-1]], prefix, len(prefix))
for depth in reversed(range(len(prefix) - 1)):
    lines.append(f"{'  ' * (depth + 1)})")
lines.append(")")
with open(arguments.saif, "w") as saif:
    saif.write("\n".join(lines) + "\n")

# UNITS
# Each scope's own nets and toggles. A bit that toggles twice a cycle is a clock and is counted apart.
units = {}
for path, declared in nets.items():
    unit = units.setdefault(".".join(path), {"nets": 0, "toggles": 0, "clock_nets": 0, "clock_toggles": 0})
    for _, code, width, _ in declared:
        for bit in range(width):
            clock = toggles[code][bit] == round(2 * cycles)
            unit["clock_nets" if clock else "nets"] += 1
            unit["clock_toggles" if clock else "toggles"] += toggles[code][bit]
banks = sum(count for scope, count in reads.items() if macros[scope]["rd_out"][1] == 64)
tables = sum(count for scope, count in reads.items() if macros[scope]["rd_out"][1] == 128)
with open(arguments.units, "w") as out:
    json.dump({"from_ns": arguments.from_ns, "to_ns": arguments.to_ns, "period_ns": arguments.period_ns,
               "cycles": cycles, "scope": arguments.scope, "units": units,
               "macros": {"banks": sum(found["rd_out"][1] == 64 for found in macros.values()),
                          "tables": sum(found["rd_out"][1] == 128 for found in macros.values()),
                          "bank_reads": banks, "table_reads": tables, "edges": edges}}, out, indent=1)
print(f"ACTIVITY window_ns={arguments.from_ns}..{arguments.to_ns} cycles={cycles:g} macros={len(macros)} "
      f"bank_reads={banks} table_reads={tables}")
