#!/usr/bin/env python3
"""Joins the top's and the lanes' parasitics on every net that crosses a lane boundary.

Flat timing reads the lane's extraction once for each lane (read_spef -path) and then the top's. A net that
crosses the boundary is then two networks that meet at the lane's hierarchical pin, which OpenSTA does not
join: the driver is left without its wire ("partially unannotated" in report_parasitic_annotation), so that
on build 1.2 the 1,024 lane output nets and 736 nets into the lanes were timed with pin loads only (17.8 fF of
the top's wire and 9.8 fF and 821 ohm of the lane's missing on lane 1's mbist_fail[0], for example).

This writes each such net once more as one network, named as the top's net, with the lane's part under the
lane instance's path and the two ports joined in one internal node. Read after the others, it replaces their
networks. Coupling capacitance is grounded on the net's own node, as OpenSTA does by default.

usage: spef_stitch.py TOP_SPEF LANE_SPEF OUT_SPEF LANE_INSTANCE...
"""
import re
import sys

HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
# Header lines that must agree between the two files
UNITS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def read_spef(path, keep):
    """Returns (header lines, name map, list of nets kept). A net is a dict with name, conn, caps, res.
    keep(conn) decides from the net's *CONN lines whether its sections are stored."""
    header, names, nets = [], {}, []
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if net is None:
                if head == "*NAME_MAP":
                    section = "map"
                    continue
                if head == "*D_NET":
                    net = {"name": fields[1], "conn": [], "caps": [], "res": [], "keep": None}
                    section = None
                    continue
                if section == "map" and head.startswith("*") and len(fields) == 2 and head[1:].isdigit():
                    names[head] = fields[1]
                    continue
                if section is None and head in HEADER:
                    header.append(line.rstrip("\n"))
                elif head.startswith("*") and not head[1:].isdigit():
                    section = head
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                if head == "*CAP" and net["keep"] is None:
                    net["keep"] = keep(net["conn"], names)
                section = head
                continue
            if head == "*END":
                if net["keep"] is None:
                    net["keep"] = keep(net["conn"], names)
                if net["keep"]:
                    nets.append(net)
                net = None
                continue
            if not net["keep"] and section != "*CONN":
                continue
            if section == "*CONN":
                net["conn"].append(fields)
            elif section == "*CAP":
                net["caps"].append(fields)
            elif section == "*RES":
                net["res"].append(fields)
            else:
                raise SystemExit(f"{path}: unparsed line in net {net['name']}: {line.strip()}")
    return header, names, nets


def expand(token, names):
    """A node or pin token with its name-map index replaced by the name."""
    match = re.match(r"^(\*\d+)(:.*)?$", token)
    if match and match.group(1) in names:
        return names[match.group(1)] + (match.group(2) or "")
    return token


def split_pin(token):
    """inst:pin of an expanded token, split at the last delimiter."""
    index = token.rfind(":")
    return token[:index], token[index + 1:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    top_path, lane_path, out_path, lanes = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    lane_set = set(lanes)

    def crosses(conn, names):
        return any(f[0] == "*I" and split_pin(expand(f[1], names))[0] in lane_set for f in conn)

    def has_port(conn, names):
        return any(f[0] == "*P" for f in conn)

    top_header, top_names, top_nets = read_spef(top_path, crosses)
    lane_header, lane_names, lane_nets = read_spef(lane_path, has_port)
    top_units = [line for line in top_header if line.startswith(UNITS)]
    lane_units = [line for line in lane_header if line.startswith(UNITS)]
    if len(top_units) != len(UNITS) or top_units != lane_units:
        raise SystemExit(f"units or delimiters differ or are missing: {top_units} against {lane_units}")
    divider = next(line.split()[1] for line in top_header if line.startswith("*DIVIDER"))

    by_port = {}
    shared = 0
    for net in lane_nets:
        ports = [expand(f[1], lane_names) for f in net["conn"] if f[0] == "*P"]
        if len(ports) > 1:
            shared += 1
        for port in ports:
            by_port[port] = (net, ports)

    out = open(out_path, "w")
    for line in top_header:
        out.write(line + "\n")
    out.write("\n")

    stitched = 0
    skipped = 0
    joined_pins = 0
    for net in top_nets:
        name = expand(net["name"], top_names)
        own_prefix = net["name"] + ":"
        lane_pins = []
        conn = []
        for fields in net["conn"]:
            token = expand(fields[1], top_names)
            if fields[0] == "*I" and split_pin(token)[0] in lane_set:
                lane_pins.append((fields[1], *split_pin(token)))
            else:
                conn.append([fields[0], token] + fields[2:])
        # A lane net with two ports joins two top nets, and is left as it is.
        if any(pin in by_port and len(by_port[pin][1]) > 1 for _, _, pin in lane_pins):
            skipped += 1
            continue

        rename = {}
        next_node = [1000000]

        def node(token, local):
            """The stitched name of an internal node token, or None for a node of another net."""
            if token in rename:
                return rename[token]
            if token.startswith(local):
                next_node[0] += 1
                rename[token] = f"{name}:{next_node[0]}"
                return rename[token]
            return None

        caps, res = [], []

        def add_sections(source, local, pins):
            for fields in source["caps"]:
                if len(fields) == 3:
                    owner, value = fields[1], fields[2]
                else:
                    mine = [t for t in fields[1:3] if t in pins or t in rename or t.startswith(local)]
                    if not mine:
                        raise SystemExit(f"coupling line without a node of its net: {fields}")
                    owner, value = mine[0], fields[3]
                caps.append((owner_name(owner, local, pins), float(value)))
            for fields in source["res"]:
                res.append((owner_name(fields[1], local, pins), owner_name(fields[2], local, pins), fields[3]))

        def owner_name(token, local, pins):
            if token in rename:
                return rename[token]
            if token in pins:
                return pins[token]
            renamed = node(token, local)
            if renamed is None:
                raise SystemExit(f"node {token} of net {name} is neither a pin nor an internal node")
            return renamed

        # Top part: the lane pins become junction nodes.
        top_pins = {}
        for fields in net["conn"]:
            token = fields[1]
            if any(token == raw for raw, _, _ in lane_pins):
                next_node[0] += 1
                rename[token] = f"{name}:{next_node[0]}"
            else:
                top_pins[token] = expand(token, top_names)
        add_sections(net, own_prefix, top_pins)

        # Lane parts: each lane's network for that port, under the instance's path.
        for raw, instance, port in lane_pins:
            if port not in by_port:
                continue
            lane_net, _ = by_port[port]
            joined_pins += 1
            junction = rename[raw]
            local = lane_net["name"] + ":"
            saved = dict(rename)
            rename.clear()
            lane_pin_names = {}
            for fields in lane_net["conn"]:
                token = fields[1]
                if fields[0] == "*P":
                    rename[token] = junction
                else:
                    full = instance + divider + expand(token, lane_names)
                    lane_pin_names[token] = full
                    conn.append([fields[0], full] + fields[2:])
            add_sections(lane_net, local, lane_pin_names)
            rename.clear()
            rename.update(saved)

        total = sum(value for _, value in caps)
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for fields in conn:
            out.write(" ".join(fields) + "\n")
        out.write("*CAP\n")
        for index, (owner, value) in enumerate(caps, 1):
            out.write(f"{index} {owner} {value:.6g}\n")
        out.write("*RES\n")
        for index, (a, b, value) in enumerate(res, 1):
            out.write(f"{index} {a} {b} {value}\n")
        out.write("*END\n\n")
        stitched += 1
    out.close()
    print(f"spef_stitch: {stitched} nets joined across {joined_pins} lane pins, {skipped} left as they were "
          f"(a lane net with two ports), {shared} lane nets with two or more ports")
    if stitched == 0:
        raise SystemExit("spef_stitch: no net crosses a lane boundary")


if __name__ == "__main__":
    main()
