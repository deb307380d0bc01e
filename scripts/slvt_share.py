#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULTS = [os.path.join(ROOT, "build", level, "final.v") for level in ("mxu_tile", "mxu_cluster")]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

ODB_LISTING = """read_db $::env(SLVT_ODB)
puts "design [[ord::get_db_block] getName]"
foreach inst [[ord::get_db_block] getInsts] {
  puts "cell [[$inst getMaster] getName]"
}
"""


def fail(message):
    print(f"slvt share: {message}")
    sys.exit(1)


def netlist_cells(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+([^\s(#;]+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    cells = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            cells.append(match.group(1))
    return modules[0], cells


def database_cells(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_LISTING)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             env=dict(os.environ, SLVT_ODB=path), capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if run.returncode != 0:
        fail(f"openroad could not read {path}: {run.stdout[-400:]}{run.stderr[-400:]}")
    lines = [line.split() for line in run.stdout.splitlines()]
    designs = [words[1] for words in lines if len(words) == 2 and words[0] == "design"]
    cells = [words[1] for words in lines if len(words) == 2 and words[0] == "cell"]
    if len(designs) != 1:
        fail(f"no design name read from {path}")
    return designs[0], cells


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in a netlist or database")
    parser.add_argument("designs", nargs="*", default=DEFAULTS, help="final netlists (.v) or databases (.odb)")
    parser.add_argument("--limit", type=float, default=float(os.environ.get("SLVT_LIMIT", "35")), help="percent")
    parser.add_argument("--macros", default=os.environ.get("SLVT_MACROS", "fakeram_*,mxu_tile"),
                        help="comma-separated patterns of macro cells, which are not counted")
    arguments = parser.parse_args()
    macro_patterns = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
                      for pattern in arguments.macros.split(",")]

    failures = 0
    for path in arguments.designs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        if path.endswith(".odb"):
            design, cells = database_cells(path)
        else:
            design, cells = netlist_cells(path)

        flavours = Counter()
        macros = 0
        physical = 0
        unknown = Counter()
        for cell in cells:
            match = STANDARD_CELL.match(cell)
            if match and PHYSICAL_ONLY.match(cell):
                physical += 1
            elif match:
                flavours[match.group(1)] += 1
            elif any(pattern.match(cell) for pattern in macro_patterns):
                macros += 1
            else:
                unknown[cell] += 1
        if unknown:
            fail(f"{path}: {sum(unknown.values())} instances of cells that are neither ASAP7 standard cells "
                 f"nor macros, such as {', '.join(sorted(unknown)[:3])}")
        standard = sum(flavours.values())
        if standard == 0:
            fail(f"{path}: no standard cells found")

        counts = ", ".join(f"{FLAVOURS[key]} {flavours[key]}" for key in ("L", "R", "SL", "SRAM"))
        print(f"{design}: {standard} standard cells ({counts}), {macros} macros, {physical} physical-only cells not counted")
        share = 100.0 * flavours["SL"] / standard
        ok = share <= arguments.limit
        failures += not ok
        print(f"slvt share {design}: {share:.1f}% (limit {arguments.limit:g}%) {'PASS' if ok else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
