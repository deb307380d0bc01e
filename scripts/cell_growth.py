#!/usr/bin/env python3
"""Where a level's cells went between synthesis and the final netlist.

usage: cell_growth.py SYNTH.v FINAL.v

Reads the cell instances of both netlists (one module each, as the flow
writes them) and sorts the final netlist's instances that synthesis did not
have by the name the flow's tools give what they insert: clock-tree buffers
(clkbuf_, clkload), port buffers (input, output), hold cells (hold), repair
buffers (rebuffer, split, wire, max_length, place), taps and fillers, tie
cells, and the scan-output buffers of flow/scan_out_buffers.tcl (scan_out).
Instances that synthesis had and the final netlist lacks are counted as
removed. Any new name that none of these prefixes claims is listed under its
own prefix, so nothing is left out of the sum. Exits non-zero when a netlist
yields no instance.
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}

GROUPS = [
    ('clock tree', ('clkbuf_', 'clkload', 'clone_clk', 'delaybuf')),
    ('port buffers', ('input', 'output')),
    ('scan-output buffers', ('scan_out',)),
    ('hold cells', ('hold',)),
    ('repair buffers', ('rebuffer', 'split', 'wire', 'max_length', 'max_cap', 'place', 'clone', 'gate_clone')),
    ('taps and fillers', ('TAP_', 'FILLER_', 'PHY_', 'TAPCELL')),
    ('tie cells', ('tie', 'TIE')),
]


def instances(path):
    text = open(path).read()
    found = {}
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        found[name.lstrip('\\')] = cell
    if not found:
        sys.exit(f'cell_growth: no instance read from {path}')
    return found


def group_of(name):
    # a tool's prefix leads the whole name (clkbuf_0_u_lane.gclk) or, inside
    # a hierarchy flattened with dots, its last part (u_lane.hold12)
    for part in (name, re.split(r'[./]', name)[-1]):
        for group, prefixes in GROUPS:
            if part.startswith(prefixes):
                return group
    return 'other: ' + re.sub(r'[\d_]+$', '', re.split(r'[./\[]', name)[-1] or name)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    synth, final = instances(sys.argv[1]), instances(sys.argv[2])
    added = [name for name in final if name not in synth]
    removed = [name for name in synth if name not in final]
    groups = Counter(group_of(name) for name in added)
    print(f'synthesis: {len(synth)} instances ({sys.argv[1]})')
    print(f'final:     {len(final)} instances ({sys.argv[2]})')
    print(f'added:     {len(added)}')
    for group, count in groups.most_common():
        print(f'  {group:28s} {count:7d}')
    print(f'removed:   {len(removed)}')
    kinds = Counter(re.sub(r'_ASAP7.*', '', synth[name]) for name in removed)
    for kind, count in kinds.most_common():
        print(f'  {kind:28s} {count:7d}')
    print(f'kept:      {len(synth) - len(removed)} (resized or not)')
    if len(synth) - len(removed) + len(added) != len(final):
        sys.exit('cell_growth: counts do not add up')


if __name__ == '__main__':
    main()
