"""Judges the strict antenna deck's report (a KLayout report database)
gate by gate.

    python3 report.py REPORT.lyrdb SUMMARY.txt STAND

The deck writes an item for every rule and layer on which a gate reaches
its limit. A gate stands when each of its items is a cumulative metal
ratio (Ant.b) of at most STAND, 220 in make antenna_gds, and any other item
fails the gate. The allowance is there because the deck reads a gate's
area from the drawn poly and the router's check_antennas from the
technology LEF, so a net that check_antennas passes can read a few percent
over 200 here. A report that is missing, holds no categories or has an
item that this script cannot read fails.
"""
import math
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
VALUE = re.compile(r"^\[#(\w+)\] float: (-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)$")


def fail(message):
    print(f"ANTENNA_GDS FAIL {message}")
    sys.exit(1)


def order(category):
    """the rule, then the layer from the bottom up"""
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

    # every item, grouped by gate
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
        if category not in limits:
            fail(f"an item of {category}, a category that {report} does not list")
        name = ratio_name(category)
        if name and name not in values:
            fail(f"an item of {category} has no {name}")
        counts[category] = counts.get(category, 0) + 1
        gates.setdefault((cell, shape), []).append((category, values.get(name)))

    def stands(category, ratio):
        return category.startswith("Ant.b_") and ratio is not None and ratio <= stand

    # An item without a ratio or a limit ranks above every ratio.
    def severity(category, ratio):
        limit = limits.get(category)
        return ratio / limit if ratio is not None and limit else math.inf

    # the failing item furthest over its limit, else the highest ratio
    def worst(entries):
        failing = [entry for entry in entries if not stands(*entry)] or entries
        return min(failing, key=lambda entry: (-severity(*entry), order(entry[0])))

    over = {key: entries for key, entries in gates.items() if not all(stands(*entry) for entry in entries)}
    standing = {key: entries for key, entries in gates.items() if key not in over}

    # summary
    lines = [f"categories {len(limits)}, items {sum(counts.values())}, gates {len(gates)}: "
             f"{len(over)} over a limit, {len(standing)} over 200 on metal but not over {stand:g}"]
    for category in sorted(counts, key=order):
        lines.append(f"  {category}: {counts[category]} items, limit {limits.get(category)}")
    for label, group in (("gate", over), ("standing gate", standing)):
        ranked = sorted(group.items(), key=lambda gate: (-severity(*worst(gate[1])), gate[0]))
        for (cell, shape), entries in ranked:
            category, ratio = worst(entries)
            figure = f"{ratio:.1f}" if ratio is not None else "-"
            limit = limits.get(category)
            bound = f"{limit:g}" if limit is not None else "-"
            lines.append(f"{label} in {cell} at {shape}: worst on {category}, ratio {figure} "
                         f"(limit {bound}), {len(entries)} items over a limit")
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
