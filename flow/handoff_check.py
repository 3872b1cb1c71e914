#!/usr/bin/env python3
"""Presence of every hand-off view, the GDS outline, the RC corners' scale and the models' clock insertion."""
import argparse
import os
import re
import sys

import klayout.db


def fail(message):
    print(f"VIEWS FAIL {message}")
    sys.exit(1)


def total_capacitance(path):
    nets = 0
    total = 0.0
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1e-3, "PF": 1.0}[scale.upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
    if unit is None or nets == 0:
        fail(f"{path} has no C_UNIT or no nets")
    return nets, total * unit


def netlist_text(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = len(re.findall(r"^ (?:sg13g2_\w+|RM_IHPSG13_\w+) ", text, re.M))
    if instances == 0:
        fail(f"{path} has no instances")
    return text, instances


def normalized(text):
    text = re.sub(r"\.\\?(?:VDD|VSS|VDDARRAY)!? ?\((?:VDD|VSS)\)", "", text)
    text = re.sub(r"^\s*(?:inout|input|output)\s+(?:VDD|VSS)\s*;\s*$", "", text, flags=re.M)
    text = re.sub(r"^\s*(?:VDD|VSS),\s*$", "", text, flags=re.M)
    text = re.sub(r"\s+", " ", text)
    text = re.sub(r",(?: ?,)+", ",", text)
    text = re.sub(r"\( ?, ?", "(", text)
    text = re.sub(r" ?, ?\)", ")", text)
    return re.sub(r"\( ?\)", "()", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs=3, required=True)
    parser.add_argument("--rc-max", type=float, required=True)
    parser.add_argument("--rc-min", type=float, required=True)
    args = parser.parse_args()
    design = args.design

    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_pg.v"]
    names += [f"{design}_{corner}.lib" for corner in args.corners]
    names += [f"{design}_rc_{rc}.spef" for rc in ("max", "typ", "min")]
    names += [f"{design}_{mode}.sdc" for mode in ("func", "shift")]
    names += [f"{design}_{mode}_budgets.rpt" for mode in ("func", "shift")]
    def path(name):
        return os.path.join(args.views, name)

    for name in names:
        if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0:
            fail(f"{name} is missing or empty")

    # outline of the stream against the abstract
    with open(path(f"{design}.lef")) as lef:
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.M)
    if not size:
        fail(f"{design}.lef has no SIZE")
    layout = klayout.db.Layout()
    layout.read(path(f"{design}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{design}.gds has top cells {tops}")
    box = layout.top_cell().dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.left) > 0.005 or abs(box.bottom) > 0.005 or abs(box.right - width) > 0.005 or abs(box.top - height) > 0.005:
        fail(f"{design}.gds spans {box}, the abstract 0 0 {width} {height}")
    print(f"{design}.gds: top cell {design}, {box.width():.2f} by {box.height():.2f} um as in the abstract")

    # RC corners
    nets, typical = total_capacitance(path(f"{design}_rc_typ.spef"))
    for rc, scale in (("max", args.rc_max), ("min", args.rc_min)):
        count, total = total_capacitance(path(f"{design}_rc_{rc}.spef"))
        if count != nets or abs(total / typical - scale) > 1e-3:
            fail(f"{design}_rc_{rc}.spef: {count} nets, {total / typical:.4f} of the typical capacitance, not {nets} and {scale}")
        print(f"{design}_rc_{rc}.spef: {count} nets, {total:.2f} pF, {total / typical:.4f} of typical")
    print(f"{design}_rc_typ.spef: {nets} nets, {typical:.2f} pF")

    # clock insertion in each model
    core_insertion = {}
    for corner in args.corners:
        with open(path(f"{design}_{corner}.lib")) as lib:
            text = lib.read()
        voltage = re.search(r"\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text)
        named = re.search(r"_(\d+)p(\d+)V_", f"_{corner}_")
        if not voltage or not named or float(voltage.group(1)) != float(f"{named.group(1)}.{named.group(2)}"):
            fail(f"{design}_{corner}.lib has nom_voltage {voltage.group(1) if voltage else 'none'}")
        for supply in ("VDD", "VSS"):
            if f'pg_pin("{supply}")' not in text:
                fail(f"{design}_{corner}.lib has no supply pin {supply}")
        for clock in ("clk_core", "clk_axi", "clk_adc"):
            pin = re.search(r'pin\("?' + clock + r'"?\)\s*\{(.*?)\n    \}', text, re.S)
            if not pin or "min_clock_tree_path" not in pin.group(1) or "max_clock_tree_path" not in pin.group(1):
                fail(f"{design}_{corner}.lib has no clock insertion at {clock}")
            rise = re.findall(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)',
                              pin.group(1))
            print(f"{design}_{corner}.lib: {clock} insertion " + ", ".join(f"{side} {value} ns" for side, value in rise))
            if clock == "clk_core":
                late = [float(value) for side, value in rise if side == "max"]
                if not late:
                    fail(f"{design}_{corner}.lib has no late clock insertion at clk_core")
                core_insertion[corner] = max(late)

    # Each model is written in a session with its corner alone. Written
    # together, the fast model took the slow corner's delays, which would
    # hide hold misses at the top: the corners' insertion must fall from
    # slow to fast.
    ordered = [core_insertion[corner] for corner in args.corners]
    if any(later >= earlier for earlier, later in zip(ordered, ordered[1:])):
        fail("clk_core insertion does not fall from " + " to ".join(
            f"{corner} {core_insertion[corner]} ns" for corner in args.corners))

    # The netlist with supply pins must be the plain one with every instance
    # tied to VDD and VSS. The timer can't link it, because the kit's
    # Liberty has no supply pins, so it is compared here instead.
    plain, instances = netlist_text(path(f"{design}.v"))
    supplied, _ = netlist_text(path(f"{design}_pg.v"))
    for supply in ("VDD", "VSS"):
        tied = len(re.findall(r"\.\\?" + supply + r"!? ?\(" + supply + r"\)", supplied))
        if tied != instances:
            fail(f"{design}_pg.v ties {tied} of {instances} instances to {supply}")
    if normalized(supplied) != normalized(plain):
        fail(f"{design}_pg.v is not {design}.v with supply pins")
    print(f"{design}_pg.v: {design}.v with each of its {instances} instances tied to VDD and VSS")

    # constraints stand alone
    for mode in ("func", "shift"):
        with open(path(f"{design}_{mode}.sdc")) as sdc:
            if re.search(r"^\s*source\b", sdc.read(), re.M):
                fail(f"{design}_{mode}.sdc sources another file")
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
