#!/usr/bin/env python3
"""Measures, over the whole die of a GDS, the design rules of the kit's design
rule manual that the sign-off deck does not cover there.

The sign-off command runs the flow's KLayout deck on a sample of 10 um windows
of a large die, so a rule broken outside the sample passes unseen. Two kinds of
rule are measured here on every shape of the die, its macros' and the tiles'
included:

widths   M4 to M7: a wire's width across its routing direction may not be an
         even integer multiple of the layer's minimum width (M4.W.3 to M7.W.3),
         up to the layer's maximum width. Measured on every piece, whatever its
         length (the deck measures only pieces shorter than 481 or 641 nm).
gaps     the spacing rules that the manual sets by the length of the edges that
         face each other, where one or both are short edges (line ends, short
         jogs, pin and via pads). The deck's filters drop every marker that
         touches a long edge, so it never reports a short edge facing a long
         one, whatever the gap. Measured here between edges that face each
         other over a common stretch (projection metric), since the manual
         gives corners that face each other a rule of their own (S.6 on M1
         to M3, 20 nm, which the deck reads):
           M2, M3  short edge <= 36 nm, long > 36 nm
                   S.2 short facing long       25 nm
                   S.3 both short, 24 to 36 nm 27 nm
                   S.4 both short, under 24 nm 31 nm
                   S.3-4 two short edges, one under 24 nm and the other 24 to
                   36 nm, which the manual does not name: 27 nm, as S.3
           M8, M9  short edge < 80 nm, long >= 80 nm
                   S.2 short facing long       43 nm
                   S.3 both short              46 nm
Not measured: M1 (the kit's cells break its short-edge rules themselves), the
tip-to-tip and run-length rules of M4 to M7 (S.3 to S.5: the router breaks them
in the flow's own blocks too) and the spacing rules between two long edges,
which the deck reads in its windows.

Usage: layout_gaps.py GDS [--top CELL] [--threads N] [--report FILE] [--show N]
Prints one line a rule with its count and first places (um), and exits 1 if any
rule is broken, 2 if the input cannot be read, has no single top cell or no M2.
A layer that the GDS lacks is measured as empty, and a note line names it.
"""

import argparse
import sys
import time

import klayout.db as db

PIN_DATATYPE = 251  # pin shapes, metal like the drawing on datatype 0

# layer name: GDS layer (datatypes 0 and 251), minimum width (nm),
# maximum width (nm), the direction in which the width is measured
WIDTHS = {
    "M4": (40, 24, 480, "vertical"),
    "M5": (50, 24, 480, "horizontal"),
    "M6": (60, 32, 640, "vertical"),
    "M7": (70, 32, 640, "horizontal"),
}

# layer name: GDS layer, [(rule, pair kind, lengths, minimum gap nm)]; a pair
# kind is 'short-long' (exactly one edge short) or 'short-short' with the
# range of both edges' lengths, lengths in nm as [low, high)
SHORT_M23 = 37  # <= 36 nm is short
GAPS = {
    "M2": (20, SHORT_M23, [("M2.S.2", "short-long", None, 25),
                           ("M2.S.3", "short-short", (24, SHORT_M23), 27),
                           ("M2.S.4", "short-short", (0, 24), 31),
                           ("M2.S.3-4", "short-mixed", None, 27)]),
    "M3": (30, SHORT_M23, [("M3.S.2", "short-long", None, 25),
                           ("M3.S.3", "short-short", (24, SHORT_M23), 27),
                           ("M3.S.4", "short-short", (0, 24), 31),
                           ("M3.S.3-4", "short-mixed", None, 27)]),
    "M8": (80, 80, [("M8.S.2", "short-long", None, 43),
                    ("M8.S.3", "short-short", (0, 80), 46)]),
    "M9": (90, 80, [("M9.S.2", "short-long", None, 43),
                    ("M9.S.3", "short-short", (0, 80), 46)]),
}


class CannotRun(Exception):
    pass


def places(edge_pairs, dbu, count):
    """The first places of a rule's markers, in um."""
    found = []
    for pair in edge_pairs.each():
        # the middle of the shorter edge, since the other is whole and may be
        # shared by many pairs
        edge = min(pair.first, pair.second, key=lambda each: each.length())
        box = edge.bbox()
        found.append(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})")
        if len(found) >= count:
            break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="also write the lines to this file")
    parser.add_argument("--show", type=int, default=5, help="places printed a rule")
    args = parser.parse_args()

    start = time.monotonic()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        raise CannotRun(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise CannotRun(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    dbu = layout.dbu

    def nm(value):
        return int(round(value / 1000.0 / dbu))

    store = db.DeepShapeStore()
    store.threads = args.threads

    # a layer that the GDS lacks is measured as empty and said so; a GDS with
    # no M2, which every routed block has, is not a layout to judge
    absent = []

    def region(gds_layer):
        # a layer's metal is its drawing (datatype 0) and its pins (251), as
        # the flow's layer map streams them
        index = layout.find_layer(gds_layer, 0)
        if index is None:
            if gds_layer == 20:
                raise CannotRun(f"{args.gds} has no layer 20/0 (M2)")
            absent.append(f"{gds_layer}/0")
            shapes = db.Region()
        else:
            shapes = db.Region(top.begin_shapes_rec(index), store)
        pins = layout.find_layer(gds_layer, PIN_DATATYPE)
        if pins is not None:
            shapes += db.Region(top.begin_shapes_rec(pins), store)
        shapes.merged_semantics = True
        return shapes

    lines = []
    broken = 0
    for name, (gds_layer, minimum, maximum, direction) in WIDTHS.items():
        shapes = region(gds_layer)
        # edges that bound the width across the routing direction: vertical
        # edges for a width measured horizontally, and the reverse
        angle = 90 if direction == "horizontal" else 0
        pairs = shapes.width_check(nm(maximum) + 1, False, db.Metrics.Projection)
        pairs = pairs.with_abs_angle_both(angle, False)
        hits = db.EdgePairs()
        for multiple in range(2 * minimum, maximum + 1, 2 * minimum):
            hits += pairs.with_distance(nm(multiple), nm(multiple) + 1, False)
        count = hits.count()
        broken += count
        lines.append(f"{'FAIL' if count else 'PASS'} {name}.W.3 {count} pieces of a width of an even number of "
                     f"{minimum} nm minimum widths across {direction}ly" + (f": {' '.join(places(hits, dbu, args.show))}" if count else ""))

    for name, (gds_layer, short, rules, ) in GAPS.items():
        shapes = region(gds_layer)
        widest = max(gap for _, _, _, gap in rules)
        pairs = shapes.space_check(nm(widest), True, db.Metrics.Projection)
        # with_length: at least one edge in [low, high); with_length_both:
        # both edges in it (its inverse keeps pairs with neither edge in it)
        short_long = pairs.with_length(0, nm(short), False).with_length(nm(short), None, False)
        short_short = pairs.with_length_both(0, nm(short), False)
        for rule, kind, lengths, gap in rules:
            if kind == "short-long":
                chosen = short_long
                words = f"a short edge (under {short} nm) facing a long one"
            elif kind == "short-short":
                chosen = short_short.with_length_both(nm(lengths[0]), nm(lengths[1]), False)
                words = f"two short edges of {lengths[0]} to under {lengths[1]} nm"
            else:  # one under 24 nm and the other 24 to 36 nm
                chosen = short_short.with_length(0, nm(24), False).with_length(nm(24), nm(short), False)
                words = "two short edges, one under 24 nm and one 24 to 36 nm"
            hits = chosen.with_distance(0, nm(gap), False)
            count = hits.count()
            broken += count
            lines.append(f"{'FAIL' if count else 'PASS'} {rule} {count} gaps under {gap} nm between {words}"
                         + (f": {' '.join(places(hits, dbu, args.show))}" if count else ""))

    if absent:
        lines.append(f"note: the GDS has no shapes on {' '.join(sorted(set(absent)))}; measured as empty")
    lines.append(f"layout_gaps: {top.name} in {args.gds}, {broken} markers, {time.monotonic() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if broken else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"layout_gaps: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
