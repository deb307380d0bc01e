#!/usr/bin/env python3
"""Writes the test layouts of flow/gds_pads.py (generated at test time, not
committed), each with supply-grid pads as the flow draws them: M3 boxes of
90 x 34 nm over three V2 cuts, and an M3 wire 21 nm beside each pad's side.
Usage: gds_pads_cases.py FOLDER

free.gds     two pads with room above and below: both grow by 2 nm each way
one_side.gds a pad with a wire's tip 26 nm above it: it grows 3 nm down, 1 up
boxed.gds    a pad with wires' tips 24 nm above and below: it stays 34 nm tall
single.gds   a 90 x 34 nm M3 box over one V2 cut, a router's via: not touched
hier.gds     a top with a pad and an instance of a block cell with a pad: the
             block's pad grows in the block's cell, the top's in the top's
"""

import os
import sys

import klayout.db as db


def pad(top, layout, unit, x, y, cuts=3):
    m3 = top.shapes(layout.layer(30, 0))
    v2 = top.shapes(layout.layer(25, 0))
    m3.insert(db.Box(x * unit, y * unit, (x + 90) * unit, (y + 34) * unit))
    for i in range(cuts):
        cx = x + 9 + 36 * i
        v2.insert(db.Box(cx * unit, (y + 8) * unit, (cx + 18) * unit, (y + 26) * unit))
    # a wire on the track beside the pad's left side, 21 nm away
    m3.insert(db.Box((x - 39) * unit, (y - 500) * unit, (x - 21) * unit, (y + 500) * unit))


def write(folder, name, build):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("pads_case")
    unit = int(round(0.001 / layout.dbu))
    # every case needs M2 for scripts/layout_gaps.py
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, -5000 * unit, 1000 * unit, -4982 * unit))
    build(top, layout, unit)
    layout.write(os.path.join(folder, name))


def tip(top, layout, unit, x, y0, y1):
    top.shapes(layout.layer(30, 0)).insert(db.Box((x + 36) * unit, y0 * unit, (x + 54) * unit, y1 * unit))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(folder, "free.gds", lambda t, l, u: (pad(t, l, u, 0, 0), pad(t, l, u, 2000, 0)))
    write(folder, "one_side.gds", lambda t, l, u: (pad(t, l, u, 0, 0), tip(t, l, u, 0, 34 + 26, 600)))
    write(folder, "boxed.gds", lambda t, l, u: (pad(t, l, u, 0, 0), tip(t, l, u, 0, 34 + 24, 600),
                                                tip(t, l, u, 0, -600, -24)))
    write(folder, "single.gds", lambda t, l, u: pad(t, l, u, 0, 0, cuts=1))

    # a top cell with a pad of its own and an instance of a block cell that
    # holds another pad, named top first on the command line
    layout = db.Layout()
    layout.dbu = 0.00025
    unit = int(round(0.001 / layout.dbu))
    block = layout.create_cell("block")
    pad(block, layout, unit, 0, 0)
    top = layout.create_cell("top")
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, -5000 * unit, 1000 * unit, -4982 * unit))
    pad(top, layout, unit, 3000, 0)
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(0, 2000 * unit))))
    layout.write(os.path.join(folder, "hier.gds"))


if __name__ == "__main__":
    main()
