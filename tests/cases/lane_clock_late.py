"""Writes a copy of the top's netlist in which the buffer driving each lane's clk pin is the slowest hold buffer."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# STATEMENTS
statement = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s*\()(.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def pins(body):
    return {pin: net for pin, net in connection.findall(body)}


lane_clocks = set()
for match in statement.finditer(text):
    if match.group(2) == "fp_lane":
        lane_clocks.add(pins(match.group(6))["clk"])
if len(lane_clocks) != 8:
    sys.exit(f"lane_clock_late: {len(lane_clocks)} lane clock nets found, not 8")

# DRIVERS
swapped = []


def swap(match):
    cell = match.group(2)
    if re.fullmatch(r"BUFx\w+_ASAP7_75t_[LR]|BUFx\w+_ASAP7_75t_SL", cell) and pins(match.group(6)).get("Y") in lane_clocks:
        swapped.append(match.group(4))
        vt = cell.rsplit("_", 1)[1]
        return match.group(1) + f"HB4xp67_ASAP7_75t_{vt}" + match.group(0)[len(match.group(1)) + len(cell):]
    return match.group(0)


text = statement.sub(swap, text)
if len(swapped) != 8:
    sys.exit(f"lane_clock_late: {len(swapped)} buffers drive a lane's clk pin, not 8")
open(target, "w").write(text)
print("lane_clock_late: HB4xp67 in front of the clk pin of every lane at " + " ".join(swapped))
