#!/usr/bin/env python3
"""Splice the wiring of separately routed nets into a DEF."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


class DefError(Exception):
    pass


SECTION = re.compile(r"^\s*(VIAS|NETS)\s+(\d+)\s*;\s*$")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRED = re.compile(r"(^|\s)\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s")
VIAS_BEFORE = ("STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def tokens(text):
    return re.findall(r'"[^"]*"|\S+', text)


def split_wiring(entry):
    """Return the entry's tokens without its wiring, and whether it had any."""
    words = tokens(entry)
    kept = []
    wired = False
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
            wired = True
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
            continue
        kept.append(words[index])
        index += 1
    return kept, wired


def connections_and_rest(words, where):
    """Connections as a sorted list, since a DEF read back may list them in another order."""
    connections = []
    rest = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            try:
                end = words.index(")", index)
            except ValueError:
                raise DefError(f"{where}: unclosed connection") from None
            connections.append(" ".join(words[index + 1:end]))
            index = end + 1
        else:
            rest.append(words[index])
            index += 1
    return sorted(connections), rest


class Section:
    """Entries of one VIAS or NETS section, each as its exact lines."""

    def __init__(self, kind, count, header):
        self.kind = kind
        self.count = count
        self.header = header
        self.entries = {}
        self.order = []


def read_entries(lines, path, kind):
    """Yield (name, lines) for each entry of the section that starts at the
    next line, and last (None, [the END line])."""
    current = None
    for number, line in lines:
        stripped = line.strip()
        if re.fullmatch(rf"END\s+{kind}", stripped):
            if current is not None:
                raise DefError(f"{path}:{number}: {kind} entry {current[0]} has no ';'")
            yield None, [line]
            return
        if stripped == "":
            if current is not None:
                current[1].append(line)
            continue
        words = tokens(stripped) if '"' in stripped else stripped.split()
        if current is None:
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"{path}:{number}: expected '- name' in {kind}, got: {stripped[:80]}")
            current = (words[1], [])
        elif words[0] == "-":
            raise DefError(f"{path}:{number}: {kind} entry {current[0]} has no ';'")
        current[1].append(line)
        ends = [i for i, word in enumerate(words) if word.endswith(";")]
        if ends:
            if ends != [len(words) - 1] or words[-1] != ";":
                raise DefError(f"{path}:{number}: unexpected ';' in: {stripped[:80]}")
            yield current
            current = None
    raise DefError(f"{path}: no END {kind}")


def numbered(path):
    with open(path, encoding="latin-1", newline="") as file:
        for number, line in enumerate(file, 1):
            yield number, line


def header_lines(path):
    found = {}
    for number, line in numbered(path):
        words = line.split()
        if words and words[0] in ("DESIGN", "UNITS", "DIEAREA") and words[0] not in found:
            found[words[0]] = " ".join(words)
        if words and words[0] == "COMPONENTS":
            break
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in found:
            raise DefError(f"{path}: no {key} line")
    return found


def read_sections(path, kinds, keep=None, others_unwired=False):
    """Read the VIAS and NETS sections of a DEF, with the text of every entry
    or of the nets in keep."""
    sections = {}
    lines = numbered(path)
    for number, line in lines:
        match = SECTION.match(line)
        if not match or match.group(1) not in kinds:
            continue
        kind = match.group(1)
        if kind in sections:
            raise DefError(f"{path}:{number}: second {kind} section")
        section = Section(kind, int(match.group(2)), line)
        for name, text in read_entries(lines, path, kind):
            if name is None:
                break
            key = unescape(name)
            if kind == "NETS" and keep is not None and key not in keep:
                if others_unwired and WIRED.search("".join(text)):
                    raise DefError(f"{path}: net {name} has wiring and is not listed")
                section.order.append(key)
                continue
            if key in section.entries:
                raise DefError(f"{path}: {kind} entry {name} twice")
            section.entries[key] = "".join(text)
            section.order.append(key)
        if len(set(section.order)) != len(section.order):
            raise DefError(f"{path}: a {kind} entry appears twice")
        if len(section.order) != section.count:
            raise DefError(f"{path}: {kind} says {section.count} entries and has {len(section.order)}")
        sections[kind] = section
    return sections


def entry_digests(path):
    """Digest of every NETS entry's text, by net."""
    digests = {}
    lines = numbered(path)
    for number, line in lines:
        match = SECTION.match(line)
        if not match or match.group(1) != "NETS":
            continue
        for name, text in read_entries(lines, path, "NETS"):
            if name is None:
                return digests
            digests[unescape(name)] = (hashlib.sha256("".join(text).encode("latin-1")).digest(), name)
    raise DefError(f"{path}: no NETS section")


def read_names(path):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    keys = [unescape(name) for name in names]
    if len(set(keys)) != len(keys):
        raise DefError(f"{path}: a net is listed twice")
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--main", required=True, help="DEF with the held wires and the listed nets unwired")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the listed nets")
    parser.add_argument("--nets", required=True, help="nets routed there that had no wires, one a line")
    parser.add_argument("--release", help="held nets routed there again, one a line")
    parser.add_argument("--changed-out",
                        help="take also every other net whose wiring the routing session changed, and list them here")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    requested = read_names(arguments.nets)
    released = read_names(arguments.release) if arguments.release else []
    changed = []
    if arguments.changed_out:
        # A net held in the routing session has its wiring among the special
        # nets there, so only entries that come back wired can have moved.
        main_digests = entry_digests(arguments.main)
        routed_digests = entry_digests(arguments.routed)
        if set(routed_digests) - set(main_digests):
            raise DefError(f"{arguments.routed} holds nets that {arguments.main} lacks")
        routed_text = read_sections(arguments.routed, ("NETS",),
                                    {key for key in routed_digests if key in main_digests
                                     and routed_digests[key][0] != main_digests[key][0]})
        taken = set(requested) | set(released)
        changed = [key for key, text in routed_text["NETS"].entries.items()
                   if key not in taken and split_wiring(text)[1]]
        Path(arguments.changed_out).write_text("".join(f"{main_digests[key][1]}\n" for key in changed))
        released = released + changed
    if not requested:
        raise DefError(f"{arguments.nets}: no nets")
    both = set(requested) & set(released)
    if both:
        raise DefError(f"nets both to route and to route again: {sorted(both)[:5]}")
    listed = set(requested) | set(released)

    main_header = header_lines(arguments.main)
    routed_header = header_lines(arguments.routed)
    for key, value in main_header.items():
        if routed_header[key] != value:
            raise DefError(f"{key} differs: {value} in {arguments.main}, {routed_header[key]} in {arguments.routed}")

    # Every other net was special in the routing session, so only the listed
    # nets may have wiring in its NETS.
    routed = read_sections(arguments.routed, ("VIAS", "NETS"), listed, others_unwired=not arguments.changed_out)
    if "NETS" not in routed:
        raise DefError(f"{arguments.routed}: no NETS section")
    absent = listed - set(routed["NETS"].entries)
    if absent:
        raise DefError(f"{arguments.routed}: listed nets missing {sorted(absent)[:5]}")
    routed_words = {}
    for name in listed:
        words, wired = split_wiring(routed["NETS"].entries[name])
        if not wired:
            raise DefError(f"{arguments.routed}: net {name} came back without wiring")
        routed_words[name] = connections_and_rest(words, f"{arguments.routed}: net {name}")

    # main DEF: the listed entries, and the vias that it lacks
    main_sections = read_sections(arguments.main, ("VIAS", "NETS"), listed)
    if "NETS" not in main_sections:
        raise DefError(f"{arguments.main}: no NETS section")
    main_nets = main_sections["NETS"].entries
    missing = listed - set(main_nets)
    if missing:
        raise DefError(f"{arguments.main}: listed nets missing {sorted(missing)[:5]}")
    for name in listed:
        words, wired = split_wiring(main_nets[name])
        if wired != (name in released):
            state = "has wiring" if wired else "has no wiring"
            raise DefError(f"{arguments.main}: net {name} {state}")
        if connections_and_rest(words, f"{arguments.main}: net {name}") != routed_words[name]:
            raise DefError(f"net {name} has other pins or properties in {arguments.routed} than in {arguments.main}")
    main_vias = main_sections["VIAS"].entries if "VIAS" in main_sections else {}
    routed_vias = routed["VIAS"].entries if "VIAS" in routed else {}
    new_vias = []
    for name in routed["VIAS"].order if "VIAS" in routed else []:
        if name not in main_vias:
            new_vias.append(name)
        elif tokens(main_vias[name]) != tokens(routed_vias[name]):
            raise DefError(f"via {name} differs between {arguments.main} and {arguments.routed}")

    # Everything outside the listed entries and the via count is copied line by line.
    out = Path(arguments.out)
    partial = out.with_name(out.name + ".partial")
    replaced = 0
    with open(partial, "w", encoding="latin-1", newline="") as file:
        lines = numbered(arguments.main)
        vias_written = not new_vias
        for number, line in lines:
            match = SECTION.match(line)
            words = line.split()
            if not vias_written and not main_vias and words and words[0] in VIAS_BEFORE:
                file.write(f"VIAS {len(new_vias)} ;\n")
                file.write("".join(routed_vias[name] for name in new_vias))
                file.write("END VIAS\n")
                vias_written = True
            if match and match.group(1) == "VIAS":
                count = int(match.group(2)) + len(new_vias)
                file.write(line[:match.start(2)] + str(count) + line[match.end(2):])
                for name, text in read_entries(lines, arguments.main, "VIAS"):
                    if name is None:
                        file.write("".join(routed_vias[name] for name in new_vias))
                    file.write("".join(text))
                vias_written = True
            elif match and match.group(1) == "NETS":
                file.write(line)
                for name, text in read_entries(lines, arguments.main, "NETS"):
                    if name is not None and unescape(name) in listed:
                        file.write(routed["NETS"].entries[unescape(name)])
                        replaced += 1
                    else:
                        file.write("".join(text))
            else:
                file.write(line)
    if not vias_written or replaced != len(listed):
        raise DefError(f"{partial}: {replaced} of {len(listed)} nets replaced, vias written {vias_written}")

    # read back
    check = read_sections(partial, ("VIAS", "NETS"), listed)
    if check["NETS"].order != main_sections["NETS"].order:
        raise DefError(f"{partial}: nets out of order after the splice")
    for name in listed:
        if check["NETS"].entries[name] != routed["NETS"].entries[name]:
            raise DefError(f"{partial}: net {name} not as routed")
    partial.replace(out)
    print(f"spliced {len(requested)} routed and {len(released)} rerouted nets, {len(new_vias)} new vias, into {out}")


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError) as error:
        print(f"splice_def: {error}", file=sys.stderr)
        sys.exit(1)
