"""Reads the strict antenna deck's report (a KLayout report database) and
writes one line a gate over a limit, with the first layer that breaks it
and its cumulative ratio there.

    python3 report.py REPORT.lyrdb SUMMARY.txt STAND

A cumulative metal ratio over the deck's 200 but not over STAND (220 in
make antenna_gds) stands: the deck reads a gate's area from the drawn
poly, the router's check_antennas from the technology LEF, and a net that
check_antennas passes can read a few percent over 200 here. Such gates
are listed apart. Prints ANTENNA_GDS PASS when no gate is over a limit
(over STAND for cumulative metal), else ANTENNA_GDS FAIL; a report that is
missing, holds no categories or has an item that this script cannot read
fails too.
"""
import re
import sys
import xml.etree.ElementTree as ET

# the cumulative ratio that each category judges, from the deck's steps
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"ANTENNA_GDS FAIL {message}")
    sys.exit(1)


def order(category):
    """the rule and a layer index, so that a gate's first layer comes first"""
    rule, _, layer = category.partition("_")
    if layer in LAYERS:
        return (rule, LAYERS.index(layer))
    if layer in VIAS:
        return (rule, VIAS.index(layer))
    return (rule, 0)


def ratio_name(category):
    _, _, layer = category.partition("_")
    return METAL_RATIO.get(layer) or VIA_RATIO.get(layer)


def main():
    report, summary, stand = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"the report {report} cannot be read: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        text = category.findtext("description") or ""
        found = re.search(r"[:=] *([0-9]+(?:\.[0-9]+)?)\.?$", text.strip())
        if name:
            limits[name] = float(found.group(1)) if found else None
    if not any(name.startswith("Ant.b_") for name in limits):
        fail(f"the report {report} has no cumulative metal rules")
    items = root.find("items")
    if items is None:
        fail(f"the report {report} has no item list")
    gates = {}
    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            matched = VALUE.match(text)
            if matched:
                values[matched.group(1)] = float(matched.group(2))
            elif shape is None and re.match(r"^(polygon|box|edge-pair|edge|text):", text):
                shape = text
            else:
                fail(f"an item of {category} has a value this script cannot read: {text}")
        if not category or shape is None:
            fail(f"an item without a category or a shape in {report}")
        counts[category] = counts.get(category, 0) + 1
        name = ratio_name(category)
        ratio = values.get(name) if name else None
        key = (cell, shape)
        entry = (order(category), category, ratio)
        if key not in gates or entry[0] < gates[key][0]:
            gates[key] = entry
    def stands(entry):
        _, category, ratio = entry
        return category.startswith("Ant.b_") and ratio is not None and ratio <= stand

    over = {key: entry for key, entry in gates.items() if not stands(entry)}
    standing = {key: entry for key, entry in gates.items() if stands(entry)}
    lines = [f"categories {len(limits)}, items {sum(counts.values())}, gates {len(gates)}: "
             f"{len(over)} over a limit, {len(standing)} over 200 on metal but not over {stand:g}"]
    for category in sorted(counts, key=order):
        lines.append(f"  {category}: {counts[category]} items, limit {limits.get(category)}")
    for label, group in (("gate", over), ("standing gate", standing)):
        for (cell, shape), (_, category, ratio) in sorted(group.items(), key=lambda g: -(g[1][2] or 0)):
            figure = f"{ratio:.1f}" if ratio is not None else "-"
            lines.append(f"{label} in {cell} at {shape}: first over on {category}, ratio {figure}")
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if over:
        print(f"ANTENNA_GDS FAIL {len(over)} gates over an antenna limit, see {summary}")
        sys.exit(1)
    print(f"ANTENNA_GDS PASS no gate over an antenna limit ({len(standing)} over 200 on metal, "
          f"not over {stand:g})")


if __name__ == "__main__":
    main()
