#!/usr/bin/env python3
"""Writes the hand-off layout: the flow's GDS with the M3 pads of the supply
grid's via arrays made 38 nm tall.

The grid joins the M2 rails to the M5 straps through via arrays whose M3 pad is
a box 34 nm tall across several cuts. Its two sides, 34 nm long, count as short
edges (36 nm or less) in the kit's design rule manual, so a wire beside them
needs 25 nm (M3.S.2), while the router, which reads them as the sides of a
wide shape, leaves 21 nm. At 38 nm the sides are long edges, for which 18 nm
is enough (M3.S.1). The router's own wires and vias are not touched.

Each pad grows by 4 nm in all, split between its bottom and top in the first of
(2, 2), (1, 3), (3, 1), (0, 4) and (4, 0) nm that keeps 25 nm of projected
clearance above and below it and 18 nm all round to every other M3 shape; a pad
for which none does is left as it is and counted. The new boxes go into the
cell whose pads they widen, so that a block's cell carries its own pads into a
top's layout; a named cell is widened before any named cell that holds it, so
that the top's pass finds the block's pads already 38 nm tall. A pad is an M3 box of at least 37 nm in x and under 37 nm in y
that holds two or more V2 cuts; single-cut vias belong to the router.

The database is not changed: signoff allows extra shapes in the GDS alone, and
the added metal lies on each pad's own net.

Usage: gds_pads.py IN OUT [CELL ...]   (cells default to the top cell)
Exits 1 if a pad is left short, 2 if the input cannot be read.
"""

import sys

import klayout.db as db

M3 = (30, 0)
PIN_DATATYPE = 251
V2 = (25, 0)
TARGET = 38  # nm, the pad's height after the change
OPTIONS = [(2, 2), (1, 3), (3, 1), (0, 4), (4, 0)]  # (bottom, top) nm for 34 nm pads
END_CLEARANCE = 25  # nm above and below, against a short edge facing a long one
SIDE_CLEARANCE = 18  # nm all round, the side-to-side rule


def widen(layout, cell):
    dbu = layout.dbu

    def nm(value):
        return int(round(value / 1000.0 / dbu))

    m3_index = layout.find_layer(*M3)
    v2_index = layout.find_layer(*V2)
    if m3_index is None or v2_index is None:
        raise RuntimeError(f"{cell.name}: no M3 or V2 layer")
    m3 = db.Region(cell.begin_shapes_rec(m3_index))
    pin_index = layout.find_layer(M3[0], PIN_DATATYPE)
    if pin_index is not None:  # pins are metal too, clearances count to them
        m3 += db.Region(cell.begin_shapes_rec(pin_index))
    m3.merged_semantics = True
    shapes = m3.merged()
    cuts = db.Region(cell.begin_shapes_rec(v2_index))
    cuts.merged_semantics = False

    pads = []
    for polygon in shapes.each():
        box = polygon.bbox()
        if polygon.is_box() and box.width() >= nm(37) and box.height() < nm(37):
            pads.append(box)
    # only via arrays: two or more V2 cuts under the box
    candidates = db.Region()
    candidates.merged_semantics = False
    for box in pads:
        candidates.insert(box)
    # count the cuts under each candidate: each cut's box, then the candidates
    # of its neighbourhood (0.5 um buckets) that hold its centre
    held = {}
    cut_boxes = [polygon.bbox() for polygon in cuts.interacting(candidates).each()]
    tree = {}
    for box in pads:
        tree.setdefault((box.left // nm(500), box.bottom // nm(500)), []).append(box)
    for cut in cut_boxes:
        key = (cut.left // nm(500), cut.bottom // nm(500))
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for box in tree.get((key[0] + dx, key[1] + dy), []):
                    if box.contains(cut.center()):
                        held[box] = held.get(box, 0) + 1
    arrays = [box for box in pads if held.get(box, 0) >= 2]
    array_region = db.Region()
    for box in arrays:
        array_region.insert(box)
    others = shapes - array_region

    chosen = {}
    left = arrays
    for bottom, top in OPTIONS:
        if not left:
            break
        zones = db.Region()
        zones.merged_semantics = False
        owner = {}
        for box in left:
            grow = nm(TARGET) - box.height()
            low = (grow * bottom) // (bottom + top)
            high = grow - low
            new = db.Box(box.left, box.bottom - low, box.right, box.top + high)
            # projected clearance above and below, one unit short so that the
            # exact rule value passes, and the side rule all round
            ends = db.Box(new.left, new.bottom - nm(END_CLEARANCE) + 1, new.right, new.top + nm(END_CLEARANCE) - 1)
            sides = new.enlarged(nm(SIDE_CLEARANCE) - 1, nm(SIDE_CLEARANCE) - 1)
            zone = ends + sides  # the box that holds both (their bounding box)
            zones.insert(zone)
            owner[(zone.left, zone.bottom, zone.right, zone.top)] = (box, new)
        blocked = set()
        for polygon in zones.interacting(others).each():
            b = polygon.bbox()
            blocked.add((b.left, b.bottom, b.right, b.top))
        still = []
        for key, (box, new) in owner.items():
            if key in blocked:
                still.append(box)
            else:
                chosen[box] = (new, (bottom, top))
        left = still

    target = cell.shapes(layout.layer(*M3))
    for box, (new, _) in chosen.items():
        target.insert(new)
    counts = {}
    for _, (_, option) in chosen.items():
        counts[option] = counts.get(option, 0) + 1
    sizes = sorted({(round(b.width() * dbu * 1000), round(b.height() * dbu * 1000)) for b in arrays})
    print(f"gds_pads: {cell.name}: {len(arrays)} via-array pads on M3 (sizes {sizes} nm), "
          f"{len(chosen)} made {TARGET} nm tall "
          + ", ".join(f"{count} as {option[0]}/{option[1]} nm" for option, count in sorted(counts.items()))
          + f"; {len(left)} left as they were")
    for box in left[:10]:
        print(f"gds_pads: {cell.name}: pad left at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um")
    return len(left)


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    source, target = sys.argv[1:3]
    layout = db.Layout()
    try:
        layout.read(source)
    except Exception as error:
        print(f"gds_pads: cannot read {source}: {error}")
        return 2
    names = sys.argv[3:]
    if not names:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"gds_pads: {source} has {len(tops)} top cells")
            return 2
        names = [tops[0].name]
    cells = []
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            print(f"gds_pads: {source} has no cell {name}")
            return 2
        cells.append(cell)
    # a cell before any cell that holds it, so that a block's pads are widened
    # in its own cell and are already 38 nm tall when the top is read
    ordered = []
    for cell in cells:
        place = len(ordered)
        for index, other in enumerate(ordered):
            if cell.cell_index() in set(other.called_cells()):
                place = min(place, index)
        ordered.insert(place, cell)
    left = 0
    for cell in ordered:
        left += widen(layout, cell)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False  # the same input gives the same bytes
    layout.write(target, options)
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())
