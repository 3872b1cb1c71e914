# Via cuts of two different nets that are close enough for the layout
# extraction to read them as one via array, and so as a short.
#
# The kit's Magic extraction rules grow every cut of Via1 to Via4 by 110 nm
# and close the gaps between them, to read an array of cuts as one contact
# (Magic technology file, cifinput section, "layer m2c VIA1" and the like).
# Two cuts of different nets at the minimum cut spacing, 0.22 um, then come
# out as one contact that joins both nets on both metals. The router may
# place them so (R18: the pins B and C of one sg13g2_nor3_1, Via1 cuts
# 0.22 um apart), and the design rules allow it. This scan lists every
# such pair, so that the mend stage routes their nets again.
#
# Run by flow/mend.tcl as: openroad -python close_cuts.py DB OUT
# OUT gets one line per pair: layer, the two nets, and the gap in um.
# A gap counts when it is at most CUT_MERGE_UM on both axes.

import sys
from collections import defaultdict

import odb

CUT_MERGE_UM = 0.22


def cut_boxes(via, x, y):
    """The cut rectangles of a via placed at (x, y), by cut layer name."""
    out = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "CUT":
            continue
        out.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return out


def wire_cuts(net):
    """Cut rectangles of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    cuts = []
    x = y = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.TECH_VIA:
            cuts.extend(cut_boxes(decoder.getTechVia(), x, y))
        elif op == odb.dbWireDecoder.VIA:
            cuts.extend(cut_boxes(decoder.getVia(), x, y))
    return cuts


def special_cuts(net):
    """Cut rectangles of a supply net's special wires."""
    cuts = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            if via is None:
                sys.exit("close_cuts: a via of %s without a definition" % net.getName())
            x, y = sbox.getViaXY()
            cuts.extend(cut_boxes(via, x, y))
    return cuts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: close_cuts.py DB OUT")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDefUnits()
    limit = round(CUT_MERGE_UM * dbu)
    bucket = 2 * dbu
    grid = defaultdict(list)
    count = 0
    for net in block.getNets():
        cuts = special_cuts(net) if net.isSpecial() else wire_cuts(net)
        for layer, x0, y0, x1, y1 in cuts:
            grid[(layer, x0 // bucket, y0 // bucket)].append((x0, y0, x1, y1, net.getName()))
            count += 1
    if count == 0:
        sys.exit("close_cuts: no via cut in %s" % sys.argv[1])
    pairs = set()
    for (layer, bx, by), items in grid.items():
        near = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.extend(grid.get((layer, bx + dx, by + dy), ()))
        for x0, y0, x1, y1, name in items:
            for u0, v0, u1, v1, other in near:
                if other == name:
                    continue
                gap_x = max(0, u0 - x1, x0 - u1)
                gap_y = max(0, v0 - y1, y0 - v1)
                if gap_x <= limit and gap_y <= limit:
                    a, b = sorted((name, other))
                    pairs.add((layer, a, b, max(gap_x, gap_y) / dbu,
                               min(x0, u0) / dbu, min(y0, v0) / dbu))
    with open(sys.argv[2], "w") as out:
        for layer, a, b, gap, x, y in sorted(pairs):
            out.write("%s %s %s %.3f %.3f %.3f\n" % (layer, a, b, gap, x, y))
    print("close_cuts: %d via cuts, %d pairs of different nets within %.2f um" % (count, len(pairs), CUT_MERGE_UM))


main()
