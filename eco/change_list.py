#!/usr/bin/env python3
"""Change list of the release 1.1 ECO, from the patched synthesis.

Takes the fan-in cone of each changed register's D pin back to flop outputs,
ports, SRAM outputs and ties, and writes the new cells, the new nets and the
pins of release 1.0's database that they join, for eco/netlist_change.tcl.
Buffers of the synthesis are passed through, since the layout's repair sizes
and buffers the new nets itself.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PREFIX = "eco1_"


def fail(message):
    sys.exit(f"change list: {message}")


# kit views

def lef_pins(paths):
    """Pin directions of every macro in the LEF files, with bus widths."""
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def sequential_cells(liberty):
    """Cells with a flop, latch or clock gate, from the Liberty file."""
    found = set()
    cell = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
            found.add(cell)
        if cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            found.add(cell)
    if not found:
        fail(f"no sequential cells found in {liberty}")
    return found


# netlists

ESCAPED = re.compile(r"\\(\S+)\s")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_expression(text):
    """Bit references of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed concatenation '{text[:80]}'")
        items = []
        body = text[1:-1]
        position = 0
        while position < len(body):
            if body[position] in " \t\n,":
                position += 1
                continue
            if body[position] == "\\":
                end = position
                while end < len(body) and not body[end].isspace():
                    end += 1
                items.append(body[position:end])
                position = end
            else:
                match = re.match(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", body[position:])
                if not match:
                    fail(f"unparsed reference in '{text[:80]}'")
                items.append(match.group(0))
                position += match.end()
        return items
    return [text]


class Netlist:
    """One flat module: instances, pin connections by bit, drivers and ports."""

    def __init__(self, path, pins):
        text = strip_comments(Path(path).read_text())
        match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            fail(f"no module in {path}")
        self.path = path
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.aliases = {}
        for statement in self.statements(match.group(3)):
            self.parse(statement, pins)

    @staticmethod
    def statements(body):
        """Statements up to each ';' outside escaped names."""
        start = 0
        position = 0
        length = len(body)
        while position < length:
            char = body[position]
            if char == "\\":
                while position < length and not body[position].isspace():
                    position += 1
                continue
            if char == ";":
                yield body[start:position].strip()
                start = position + 1
            position += 1
        if body[start:].strip():
            fail("text after the last statement of the module")

    def parse(self, statement, pins):
        if not statement:
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*$", statement)
            if not match:
                fail(f"unparsed declaration '{statement[:80]}'")
            name = self.bit_name(match.group(5))
            if match.group(2):
                self.vectors[name] = (int(match.group(3)), int(match.group(4)))
            if keyword != "wire":
                self.ports[name] = keyword
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                fail(f"unparsed assignment '{statement[:80]}'")
            left = self.bits(match.group(1))
            right = self.bits(match.group(2))
            if len(left) != len(right):
                fail(f"assignment of unequal widths '{statement[:80]}'")
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        match = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement '{statement[:80]}'")
        master, name, body = match.groups()
        name = self.bit_name(name)
        if master not in pins:
            fail(f"cell {name} of unknown master {master}")
        self.instances[name] = master
        connections = {}
        for pin, expression in self.pin_connections(body):
            bits = self.bits(expression)
            if pin in pins[master]:
                if len(bits) > 1:
                    fail(f"{name}/{pin} takes {len(bits)} bits")
                if bits:
                    connections[pin] = bits[0]
                continue
            width = len([key for key in pins[master] if key.startswith(pin + "[")])
            if width == 0:
                fail(f"{name} has no pin {pin} on {master}")
            if bits and len(bits) != width:
                fail(f"{name}/{pin} has {len(bits)} bits for a width of {width}")
            for index, bit in enumerate(bits):
                connections[f"{pin}[{width - 1 - index}]"] = bit
        self.connections[name] = connections

    @staticmethod
    def pin_connections(body):
        position = 0
        length = len(body)
        while True:
            position = body.find(".", position)
            if position < 0:
                return
            open_paren = body.find("(", position)
            pin = body[position + 1:open_paren].strip()
            depth = 1
            cursor = open_paren + 1
            while depth > 0:
                if cursor >= length:
                    fail(f"unbalanced connection of pin {pin}")
                char = body[cursor]
                if char == "\\":
                    while cursor < length and not body[cursor].isspace():
                        cursor += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                cursor += 1
            yield pin, body[open_paren + 1:cursor - 1]
            position = cursor

    @staticmethod
    def bit_name(token):
        token = token.strip()
        return token[1:] if token.startswith("\\") else token

    def bits(self, expression):
        result = []
        for item in split_expression(expression):
            if re.match(r"\d+'", item):
                fail(f"constant {item} in {self.path}: ties were expected")
            name = self.bit_name(item)
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                result.append(name)
        return result


def odb_name(name):
    """Names as OpenROAD keeps them after reading Verilog: brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9_.\[\]]", "_", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="patched synthesis")
    parser.add_argument("--release", required=True, help="release 1.0's final netlist")
    parser.add_argument("--registers", required=True, help="changed registers with reasons")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = lef_pins(args.lef)
    sequential = sequential_cells(args.liberty)
    macros = {master for master in pins if master.startswith("RM_IHPSG13")}
    synth = Netlist(args.synth, pins)
    release = Netlist(args.release, pins)

    def is_register(master):
        return master in sequential and master.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp"))

    # changed registers
    patterns = []
    for number, line in enumerate(Path(args.registers).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2 or not words[1].strip():
            fail(f"{args.registers}:{number} gives no reason")
        regex = re.compile("^" + ".*".join(re.escape(part) for part in words[0].split("*")) + "$")
        patterns.append((words[0], regex, words[1].strip()))
    if not patterns:
        fail(f"no registers in {args.registers}")
    changed = {}
    for pattern, regex, reason in patterns:
        matched = [name for name, master in synth.instances.items() if is_register(master) and regex.match(name)]
        if not matched:
            fail(f"'{pattern}' matches no register of {args.synth}")
        for name in matched:
            changed[name] = reason

    # drivers of the patched synthesis, by net
    drivers = {}
    for name, connections in synth.connections.items():
        master = synth.instances[name]
        for pin, net in connections.items():
            if pins[master].get(pin) == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers in {args.synth}")
                drivers[net] = (name, pin)
    for port, direction in synth.ports.items():
        bits = [f"{port}[{index}]" for index in range(min(synth.vectors[port]), max(synth.vectors[port]) + 1)] \
            if port in synth.vectors else [port]
        if direction == "input":
            for bit in bits:
                drivers[bit] = ("port", bit)

    def resolve(net):
        """The net behind buffers and assignments."""
        seen = set()
        while True:
            if net in seen:
                fail(f"loop of buffers or assignments at {net}")
            seen.add(net)
            if net in synth.aliases:
                net = synth.aliases[net]
                continue
            driver = drivers.get(net)
            if driver and driver[0] != "port" and synth.instances[driver[0]].startswith("sg13g2_buf_"):
                net = synth.connections[driver[0]]["A"]
                continue
            return net

    def classify(net):
        """Boundary kind of a net's driver, or None for a cone cell."""
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} in a changed cone has no driver")
        inst, pin = driver
        if inst == "port":
            return ("port", pin)
        master = synth.instances[inst]
        if master.startswith("sg13g2_tiehi"):
            return ("tie", "high")
        if master.startswith("sg13g2_tielo"):
            return ("tie", "low")
        if master in macros:
            return ("pin", inst, pin)
        # Kit cells that the RTL places by hand (the reset bypass muxes) stay
        # where they are, and the cone reads their outputs.
        if not re.match(r"^_\d+_$", inst) and release.instances.get(inst) == master:
            return ("pin", inst, pin)
        if master in sequential:
            if is_register(master) and inst in changed:
                return ("changed", inst, pin)
            if is_register(master):
                return ("pin", inst, pin)
            fail(f"changed cone reads {inst}/{pin} of {master}, which is no register")
        return None

    # cones, from each changed register's D back to the boundary
    cone = {}
    boundary = {}
    queue = []
    for register in sorted(changed):
        if "D" not in synth.connections[register]:
            fail(f"{register} has no D connection")
        queue.append(resolve(synth.connections[register]["D"]))
    while queue:
        net = queue.pop()
        if net in cone or net in boundary:
            continue
        kind = classify(net)
        if kind is not None:
            boundary[net] = kind
            continue
        inst = drivers[net][0]
        master = synth.instances[inst]
        cone[net] = inst
        for in_pin, in_net in synth.connections[inst].items():
            if pins[master].get(in_pin) == "INPUT":
                queue.append(resolve(in_net))
            elif pins[master].get(in_pin) not in ("OUTPUT", "INOUT"):
                fail(f"{inst}/{in_pin} of {master} has no direction")

    # every boundary pin must be in release 1.0, or its register is new
    missing = []
    new_registers = sorted(name for name in changed if name not in release.instances)
    for net, kind in boundary.items():
        if kind[0] != "pin":
            continue
        inst, pin = kind[1], kind[2]
        if inst not in release.instances:
            missing.append(inst)
        elif pin not in pins[release.instances[inst]]:
            fail(f"release 1.0's {inst} ({release.instances[inst]}) has no pin {pin}")
    if missing:
        fail(f"the changed cones read registers that release 1.0 lacks and {args.registers} does not list: "
             + " ".join(sorted(set(missing))))
    for name in sorted(changed):
        if name in release.instances and not is_register(release.instances[name]):
            fail(f"{name} is a {release.instances[name]} in release 1.0")

    # registers of release 1.0 that the patched synthesis lacks, which only the
    # old cones could have read
    synth_registers = {name for name, master in synth.instances.items() if is_register(master)}
    release_registers = {name for name, master in release.instances.items() if is_register(master)}
    numbered = re.compile(r"^_\d+_$")
    dropped = sorted(name for name in release_registers - synth_registers if not numbered.match(name))
    renumbered = len([name for name in release_registers if numbered.match(name)])

    # names in the layout
    def net_ref(net):
        if net in cone:
            return ["net", odb_name(new_name(net))]
        kind = boundary.get(net) or classify(net)
        if kind is None:
            fail(f"net {net} is neither in a cone nor on its boundary")
        if kind[0] == "port":
            return ["port", odb_name(kind[1])]
        if kind[0] == "tie":
            return ["tie", kind[1]]
        if kind[0] == "changed":
            inst, pin = kind[1], kind[2]
            if inst in new_registers:
                if pin != "Q":
                    fail(f"the changed cones read {inst}/{pin}, where only Q is carried over")
                return ["net", odb_name(synth.connections[inst][pin])]
            return ["pin", odb_name(inst), pin]
        return ["pin", odb_name(kind[1]), kind[2]]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    cells = sorted(set(cone.values()))
    for name in sorted(changed):
        state = "new" if name in new_registers else "existing"
        lines.append(f"register {odb_name(name)} {state} {synth.instances[name]}")
    for inst in cells:
        lines.append(f"cell {odb_name(new_name(inst))} {synth.instances[inst]}")
    clock_drivers = set()
    for name in sorted(changed):
        connections = synth.connections[name]
        lines.append(f"pin {odb_name(name)} D " + " ".join(net_ref(resolve(connections['D']))))
        if name not in new_registers:
            continue
        for pin, net in sorted(connections.items()):
            if pin == "D":
                continue
            if pin == "CLK":
                driver = drivers.get(resolve(net))
                if driver is None or driver[0] == "port" or not synth.instances[driver[0]].startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                    fail(f"{name} is clocked by {net}, which no clock gate drives")
                clock_drivers.add(driver[0])
                lines.append(f"pin {odb_name(name)} CLK clock {odb_name(driver[0])}")
            elif pin == "Q":
                lines.append(f"pin {odb_name(name)} Q net {odb_name(net)}")
            elif pins[synth.instances[name]].get(pin) == "INPUT":
                lines.append(f"pin {odb_name(name)} {pin} " + " ".join(net_ref(resolve(net))))
            else:
                fail(f"{name}/{pin} of a new register is not understood")
    for inst in cells:
        master = synth.instances[inst]
        for pin, net in sorted(synth.connections[inst].items()):
            direction = pins[master].get(pin)
            if direction == "OUTPUT":
                lines.append(f"pin {odb_name(new_name(inst))} {pin} net {odb_name(new_name(net))}")
            else:
                lines.append(f"pin {odb_name(new_name(inst))} {pin} " + " ".join(net_ref(resolve(net))))
    for net in cone:
        if net in synth.ports:
            fail(f"cone net {net} is a port")
    (out / "change.txt").write_text("\n".join(lines) + "\n")

    # summary
    kinds = defaultdict(int)
    for kind in boundary.values():
        kinds[kind[0]] += 1
    masters = defaultdict(int)
    for inst in cells:
        masters[synth.instances[inst]] += 1
    report = [f"patched synthesis {args.synth}", f"release 1.0 netlist {args.release}", ""]
    report.append(f"changed registers {len(changed)}: {len(changed) - len(new_registers)} in release 1.0, {len(new_registers)} new")
    for pattern, regex, reason in patterns:
        count = sum(1 for name in changed if regex.match(name))
        report.append(f"  {pattern} ({count}): {reason}")
    report.append(f"cone cells {len(cells)} (synthesis buffers passed through)")
    for master in sorted(masters):
        report.append(f"  {master:24s} {masters[master]}")
    report.append(f"cone nets {len(cone)}")
    report.append("boundary nets " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    report.append(f"clock gates of the new registers: {' '.join(sorted(clock_drivers)) or 'none'}")
    report.append(f"registers named by number only, which each synthesis numbers anew: {renumbered}")
    report.append(f"named registers of release 1.0 absent from the patched synthesis: {len(dropped)}")
    for name in dropped:
        report.append(f"  {name}")
    (out / "change_list.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
