import collections
import hashlib
import os
import re
import sys

import odb

PLANNED = {"fp_lane": 26000, "syenite_fp": 12000}

# Cells that the flow adds after synthesis sit in the level's own module. A cell that drives a clock net,
# or loads one to balance it, belongs to the clock tree.
FLOW_CELLS = ["Clock tree", "Hold cells", "Repair and port buffers", "Tie cells", "Own logic"]


def flow_cell(inst):
    name = inst.getName()
    drives_clock = any(term.isOutputSignal() and term.getNet() is not None and term.getNet().getSigType() == "CLOCK"
                       for term in inst.getITerms())
    if drives_clock or name.startswith("clkload"):
        return "Clock tree"
    if name.startswith("hold"):
        return "Hold cells"
    if inst.getMaster().getType().startswith("CORE_TIE"):
        return "Tie cells"
    if name.startswith("_") or "$" in name:
        return "Own logic"
    return "Repair and port buffers"


def split_path(name):
    return re.split(r"(?<!\\)/", name)


def module_name(module_instance):
    return module_instance.getMaster().getName().split("$")[0]


def read_level(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    top = block.getTopModule()
    paths = {}
    for module_instance in block.getModInsts():
        paths[module_instance.getHierarchicalName()] = module_name(module_instance)
    if not paths:
        sys.exit(f"SIZE_TABLE FAIL {path}: the database keeps no hierarchy")

    # UNIT OF EACH CELL
    # Scan insertion and repair put some cells of a unit into the level's own module, under the unit's
    # hierarchical name, so the name decides where the module does not.
    rows = collections.defaultdict(lambda: [0, 0, 0.0])
    physical = [0, 0.0]
    macros = [0, 0.0, set()]
    units_per_um = database.getTech().getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units_per_um ** 2
        kind = master.getType()
        if kind == "BLOCK":
            macros[0] += 1
            macros[1] += area
            macros[2].add(master.getName())
            continue
        if kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            physical[0] += 1
            physical[1] += area
            continue
        module = inst.getModule()
        if module is not None and module != top:
            unit = module.getModInst().getHierarchicalName().split("/")
        else:
            unit = split_path(inst.getName())[:-1]
        if unit and "/".join(unit[:1]) in paths:
            key = tuple(unit[:2]) if len(unit) > 1 and "/".join(unit[:2]) in paths else tuple(unit[:1])
        else:
            key = flow_cell(inst)
        row = rows[key]
        row[0] += 1
        row[1] += master.getName().startswith(("DFF", "SDF"))
        row[2] += area
    return block.getName(), paths, rows, physical, macros


def group(paths, rows):
    # Instances of one module add up to one row, and units with a fifth of the cells show their parts.
    total = sum(row[0] for row in rows.values())
    units = collections.OrderedDict()
    others = collections.OrderedDict()
    for key, row in sorted(rows.items(), key=lambda item: str(item[0])):
        if isinstance(key, tuple):
            name = paths["/".join(key[:1])]
            units.setdefault(name, [set(), 0, 0, 0.0, collections.defaultdict(lambda: [set(), 0, 0, 0.0])])
            unit = units[name]
            unit[0].add(key[0])
            for column in range(3):
                unit[1 + column] += row[column]
            if len(key) > 1:
                part = unit[4][paths["/".join(key[:2])]]
                part[0].add("/".join(key[:2]))
                for column in range(3):
                    part[1 + column] += row[column]
        else:
            others[key] = row
    table = []
    for name, unit in sorted(units.items(), key=lambda item: -item[1][1]):
        table.append((name, len(unit[0]), unit[1], unit[2], unit[3]))
        if unit[1] > total / 5:
            for part_name, part in sorted(unit[4].items(), key=lambda item: -item[1][1]):
                table.append(("    " + part_name, len(part[0]), part[1], part[2], part[3]))
    for label in FLOW_CELLS:
        if label in others:
            table.append((label, None, *others[label]))
    return table, total


def rst_table(level, table, total, physical, macros):
    lines = [f".. list-table:: {level}", "   :header-rows: 1", ""]
    lines += ["   * - Unit", "     - Instances", "     - Cells", "     - Flops", "     - Area (um2)", "     - Share"]
    for name, count, cells, flops, area in table:
        share = f" {100.0 * cells / total:.1f}%" if not name.startswith(" ") else ""
        label = f"``{name.strip()}``" if count is not None else name
        label = ("within it, " + label) if name.startswith(" ") else label
        lines += [f"   * - {label}", "     -" + (f" {count}" if count is not None else ""), f"     - {cells:,}",
                  f"     - {flops:,}", f"     - {area:,.1f}", f"     -{share}"]
    cells_area = sum(row[4] for row in table if not row[0].startswith(" "))
    lines += ["   * - Cells in all", "     -", f"     - {total:,}", f"     - {sum(row[3] for row in table if not row[0].startswith(' ')):,}",
              f"     - {cells_area:,.1f}", f"     - {100.0 * total / PLANNED[level]:.0f}% of {PLANNED[level]:,} planned"]
    lines += ["   * - Taps and fill", "     -", f"     - {physical[0]:,}", "     -", f"     - {physical[1]:,.1f}", "     -"]
    blocks = ", ".join(f"``{name}``" for name in sorted(macros[2]))
    lines += [f"   * - Blocks ({blocks})", f"     - {macros[0]}", "     -", "     -", f"     - {macros[1]:,.1f}", "     -"]
    return lines


# SPECIFICATION
# The tables replace what stands between the two marker comments of the size section.
BEGIN = ".. Size tables: generated by scripts/size_table.py (make size-table)."
END = ".. End of the generated size tables."

output = []
databases = []
for variable in ("SIZE_LANE_DB", "SIZE_TOP_DB"):
    path = os.environ[variable]
    level, paths, rows, physical, macros = read_level(path)
    table, total = group(paths, rows)
    output += rst_table(level, table, total, physical, macros) + [""]
    with open(path, "rb") as handle:
        databases.append(f"``{level}`` {hashlib.sha256(handle.read()).hexdigest()[:12]}")
    print(f"SIZE_TABLE level={level} cells={total} planned={PLANNED[level]} cell_area_um2={sum(row[2] for row in rows.values()):.1f}")

generated = [BEGIN, "", "These tables are generated by ``scripts/size_table.py`` (``make size-table``) from the final",
             f"databases with sha256 {' and '.join(databases)}.", ""] + output + [END]
with open(os.environ["SIZE_OUT"], "w") as out:
    out.write("\n".join(generated) + "\n")

specification = os.environ.get("SIZE_SPEC")
if specification:
    with open(specification) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"SIZE_TABLE FAIL {specification}: no marker comments for the size tables")
    text = text[:text.index(BEGIN)] + "\n".join(generated) + text[text.index(END) + len(END):]
    with open(specification, "w") as handle:
        handle.write(text)
