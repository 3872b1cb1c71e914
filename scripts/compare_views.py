#!/usr/bin/env python3
"""Compare two folders of hand-off views (make views, make eco_views).

For each view the report says whether it changed and by how much: the
abstract's pins and blockages, each timing model's tables, the netlist's
instances, the parasitics' nets, the constraints and the port budgets. A
missing view, a file that does not parse or a view with nothing in it stops
the comparison with an error, so an empty report never means "unchanged".

    compare_views.py OLD_VIEWS NEW_VIEWS [--design brx_slice] [--out FILE]
"""

import argparse
import hashlib
import pathlib
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
RC = ("max", "typ", "min")


class Unreadable(Exception):
    pass


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path}: missing or empty")
    return path


def digest(path):
    return hashlib.sha256(need(path).read_bytes()).hexdigest()


# abstract
def lef_view(path):
    """Pins with their shapes, and the blockages' rectangles by layer."""
    pins = {}
    blockages = {}
    current = None
    layer = None
    in_obs = False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            current = words[1]
            pins[current] = []
            continue
        if words[0] == "OBS":
            in_obs = True
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == current:
            current = None
            continue
        if in_obs and words[0] == "END" and len(words) == 1:
            in_obs = False
            continue
        if words[0] == "LAYER":
            layer = words[1]
        if current is not None and words[0] in ("LAYER", "RECT", "DIRECTION", "USE"):
            pins[current].append(" ".join(words))
        if in_obs and words[0] == "RECT":
            if layer is None:
                raise Unreadable(f"{path}:{number}: a blockage rectangle before any layer")
            blockages.setdefault(layer, []).append(" ".join(words))
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins, blockages


# timing models
STATEMENT = re.compile(r"\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|(\})|([^;{}]+);)", re.S)


def liberty_tables(path):
    """{key: [numbers]} for each table and each numeric attribute of the
    pins. A key names the groups down from the library, and for a timing
    group its related_pin, timing_type, timing_sense and when."""
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # a simple attribute may end at its line without a semicolon
    text = re.sub(r"(?m)^(\s*[A-Za-z_]\w*\s*:[^;{}\n]*?[^;{}\s])\s*$", r"\1;", text)
    frames = []
    tables = {}
    position = 0
    while text[position:].strip():
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: does not parse: {text[position:position + 60]!r}")
        position = match.end()
        group, argument, close, statement = match.groups()
        if group is not None:
            frames.append({"name": group, "arg": argument.strip().strip('"'), "attrs": {}, "tables": []})
            continue
        if close is not None:
            if not frames:
                raise Unreadable(f"{path}: a closing brace too many")
            frame = frames.pop()
            if frame["name"] == "timing":
                label = ",".join(f"{k}={frame['attrs'].get(k, '-')}"
                                 for k in ("related_pin", "timing_type", "timing_sense", "when"))
                path_key = tuple((f["name"], f["arg"]) for f in frames)
                for table, numbers in frame["tables"]:
                    tables[("timing",) + path_key + (("timing", label), (table, ""))] = numbers
            continue
        statement = statement.strip()
        head = statement.split("(", 1)[0]
        if ":" in head:
            name, value = statement.split(":", 1)
            value = value.strip().strip('"')
            if frames:
                frames[-1]["attrs"][name.strip()] = value
            if any(f["name"] == "pin" for f in frames):
                try:
                    number = float(value)
                except ValueError:
                    continue
                tables[("attribute",) + tuple((f["name"], f["arg"]) for f in frames) + ((name.strip(), ""),)] = [number]
            continue
        complex_match = re.match(r"([A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if not complex_match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: does not parse: {statement[:60]!r}")
        name, argument = complex_match.groups()
        if name != "values" or not any(f["name"] == "pin" for f in frames):
            continue
        numbers = [float(v) for v in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", argument)]
        timing = [f for f in frames if f["name"] == "timing"]
        if timing:
            timing[-1]["tables"].append((frames[-1]["name"], numbers))
        else:
            tables[("table",) + tuple((f["name"], f["arg"]) for f in frames)] = numbers
    if frames:
        raise Unreadable(f"{path}: {len(frames)} groups left open")
    if not tables:
        raise Unreadable(f"{path}: no tables")
    return tables


def key_text(key):
    return " ".join(f"{name}({arg})" if arg else name for name, arg in key[1:]
                    if name not in ("library", "cell"))


# netlist
def instances(path):
    found = {}
    for line in need(path).read_text().splitlines():
        match = re.match(r"\s*((?:sg13g2_|RM_IHP)\w*)\s+(\S+)\s*\(", line)
        if match:
            found[match.group(2)] = match.group(1)
    if not found:
        raise Unreadable(f"{path}: no instances")
    return found


def spef_nets(path):
    nets = {}
    name = None
    for line in need(path).read_text().splitlines():
        if line.startswith("*D_NET"):
            words = line.split()
            if len(words) < 3:
                raise Unreadable(f"{path}: {line!r} does not parse")
            nets[words[1]] = float(words[2])
    if not nets:
        raise Unreadable(f"{path}: no nets")
    return nets


def significant_lines(path):
    lines = []
    for line in need(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        lines.append(stripped)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", type=pathlib.Path)
    parser.add_argument("new", type=pathlib.Path)
    parser.add_argument("--design", default="brx_slice")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()
    d = args.design
    report = []

    def say(text=""):
        report.append(text)

    try:
        say(f"Views of {args.old} (old) against {args.new} (new)")
        say()
        same = digest(args.old / f"{d}.gds") == digest(args.new / f"{d}.gds")
        say(f"layout {d}.gds: {'unchanged' if same else 'changed'}")

        old_pins, old_obs = lef_view(args.old / f"{d}.lef")
        new_pins, new_obs = lef_view(args.new / f"{d}.lef")
        moved = sorted(p for p in old_pins if p in new_pins and old_pins[p] != new_pins[p])
        say(f"abstract {d}.lef: {len(old_pins)} and {len(new_pins)} pins, "
            f"{len(set(old_pins) ^ set(new_pins))} only in one, {len(moved)} with other shapes"
            + (f" ({', '.join(moved[:8])})" if moved else ""))
        for layer in sorted(set(old_obs) | set(new_obs)):
            a, b = old_obs.get(layer, []), new_obs.get(layer, [])
            if a != b:
                say(f"  blockages on {layer}: {len(a)} and {len(b)} rectangles, "
                    f"{len(set(a) - set(b))} gone, {len(set(b) - set(a))} new")
            else:
                say(f"  blockages on {layer}: {len(a)} rectangles, unchanged")

        for corner in CORNERS:
            name = f"{d}_{corner}.lib"
            old = liberty_tables(args.old / name)
            new = liberty_tables(args.new / name)
            only = set(old) ^ set(new)
            worst = (0.0, None)
            changed = 0
            for key in set(old) & set(new):
                a, b = old[key], new[key]
                if len(a) != len(b):
                    only.add(key)
                    continue
                delta = max((abs(x - y) for x, y in zip(a, b)), default=0.0)
                if delta > 0:
                    changed += 1
                if delta > worst[0]:
                    worst = (delta, key)
            say(f"timing model {name}: {len(old)} and {len(new)} tables and figures, "
                f"{len(only)} only in one or of another size, {changed} with other values")
            if worst[1] is not None:
                say(f"  largest difference {worst[0]:.4g} in {key_text(worst[1])}")

        old_cells = instances(args.old / f"{d}.v")
        new_cells = instances(args.new / f"{d}.v")
        resized = sum(1 for n in set(old_cells) & set(new_cells) if old_cells[n] != new_cells[n])
        say(f"netlist {d}.v: {len(old_cells)} and {len(new_cells)} instances, "
            f"{len(set(new_cells) - set(old_cells))} added, {len(set(old_cells) - set(new_cells))} removed, "
            f"{resized} of another cell")
        same = significant_lines(args.old / f"{d}_pg.v") == significant_lines(args.new / f"{d}_pg.v")
        say(f"netlist with supply pins {d}_pg.v: {'unchanged' if same else 'changed'}")

        for rc in RC:
            name = f"{d}_rc_{rc}.spef"
            old = spef_nets(args.old / name)
            new = spef_nets(args.new / name)
            common = set(old) & set(new)
            changed = sum(1 for n in common if abs(old[n] - new[n]) > 1e-9)
            say(f"parasitics {name}: {len(old)} and {len(new)} nets, {len(set(new) - set(old))} new, "
                f"{len(set(old) - set(new))} gone, {changed} of the others with another total capacitance")

        for mode in MODES:
            for kind in ("sdc", "budgets.rpt"):
                name = f"{d}_{mode}.sdc" if kind == "sdc" else f"{d}_{mode}_budgets.rpt"
                a = significant_lines(args.old / name)
                b = significant_lines(args.new / name)
                if a == b:
                    say(f"{name}: unchanged")
                else:
                    gone = [l for l in a if l not in b]
                    new_lines = [l for l in b if l not in a]
                    say(f"{name}: {len(gone)} lines gone, {len(new_lines)} new")
                    for line in new_lines[:6]:
                        say(f"  new: {line}")
                    for line in gone[:6]:
                        say(f"  gone: {line}")
    except Unreadable as error:
        print(f"compare_views: {error}", file=sys.stderr)
        return 1

    text = "\n".join(report) + "\n"
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
