#!/usr/bin/env python3
"""Writes the test layouts of scripts/layout_gaps.py (generated at test time,
not committed): bad.gds breaks each rule that the script measures once, by a
nanometre or a minimum width, and good.gds draws the same shapes at the
smallest legal size or gap. Usage: layout_gaps_cases.py FOLDER

Expected in bad.gds, one marker each: M4.W.3 M5.W.3 M6.W.3 M7.W.3 M2.S.2
M2.S.3 M2.S.4 M2.S.3-4 M3.S.2 M8.S.2 M8.S.3 M9.S.2 M9.S.3; in good.gds none.
Both also hold two tips on neighbouring tracks that face each other over no
common stretch, which no rule measured here may flag.
"""

import os
import sys

import klayout.db as db

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.00025  # as the flow's GDS
    top = layout.create_cell("gaps_case")
    unit = int(round(0.001 / layout.dbu))  # dbu a nm

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(LAYERS[layer], 0)).insert(db.Box(x0 * unit, y0 * unit, x1 * unit, y1 * unit))

    step = 0 if bad else 1  # a nanometre more gap in the good case
    # widths: an even number of minimum widths in the bad case, an odd one in the good
    # a pin, 400 nm long, drawn on M7's pin datatype
    top.shapes(layout.layer(LAYERS["M7"], 251)).insert(db.Box(0, 0, (64 if bad else 32) * unit, 400 * unit))
    box("M5", 1000, 0, 1000 + (48 if bad else 72), 2000)  # a long wire, measured whatever its length
    box("M6", 2000, 0, 4000, 128 if bad else 96)
    box("M4", 5000, 0, 7000, 48 if bad else 24)

    # M2 (horizontal): a wire's tip (18 nm) facing the side of a wide pad, 24 nm (S.2: 25)
    y = 10000
    box("M2", 0, y, 500, y + 18)
    box("M2", 500 + 24 + step, y - 200, 700, y + 200)
    # M2 tip to tip, both 18 nm wide: 30 nm (S.4: 31)
    y = 11000
    box("M2", 0, y, 500, y + 18)
    box("M2", 530 + step, y, 1000, y + 18)
    # M2 tip to tip, both 30 nm wide: 26 nm (S.3: 27)
    y = 12000
    box("M2", 0, y, 500, y + 30)
    box("M2", 526 + step, y, 1000, y + 30)
    # M2 tip to tip, 18 and 30 nm wide: 26 nm (S.3-4: 27)
    y = 13000
    box("M2", 0, y, 500, y + 18)
    box("M2", 526 + step, y - 6, 1000, y + 24)
    # M3 (vertical): a tip facing a long side, 24 nm
    x = 20000
    box("M3", x, 0, x + 18, 500)
    box("M3", x - 200, 524 + step, x + 200, 700)
    # M8: a 40 nm tip facing a 2 um strap's side, 42 nm (S.2: 43)
    x = 30000
    box("M8", x, 0, x + 40, 1000)
    box("M8", x - 1000, 1042 + step, x + 1000, 3042 + step)
    # M8 tip to tip, both 40 nm: 45 nm (S.3: 46)
    x = 33000
    box("M8", x, 0, x + 40, 1000)
    box("M8", x, 1045 + step, x + 40, 2000)
    # the same on M9
    x = 36000
    box("M9", x, 0, x + 40, 1000)
    box("M9", x - 1000, 1042 + step, x + 1000, 3042 + step)
    x = 39000
    box("M9", x, 0, x + 40, 1000)
    box("M9", x, 1045 + step, x + 40, 2000)
    # in both cases: the tips of two wires on neighbouring M2 tracks, 20 nm
    # apart along the track (27 nm corner to corner), which face each other
    # over no common stretch and so fall under the corner rule (S.6, 20 nm)
    y = 14000
    box("M2", 0, y, 500, y + 18)
    box("M2", 520, y + 36, 1000, y + 54)
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "bad.gds"), True)
    write(os.path.join(folder, "good.gds"), False)


if __name__ == "__main__":
    main()
