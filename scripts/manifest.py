import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# hand-off files of a level: path under build/LEVEL, kind, corner, mode
FILES = [
    ("layout.gds", "layout (hand-off: the flow's stream with the grid's M3 via-array pads 38 nm tall)", "-", "-"),
    ("final.gds", "the flow's stream of the final database (merged into the cluster's)", "-", "-"),
    ("views/{level}.lef", "abstract", "-", "-"),
    ("views/{level}_slow.lib", "timing view", "SS", "func"),
    ("views/{level}_typ.lib", "timing view", "TT", "func"),
    ("views/{level}_fast.lib", "timing view", "FF", "func"),
    ("final.v", "netlist without supply pins", "-", "-"),
    ("final_pg.v", "netlist with supply pins", "-", "-"),
    ("final.spef", "parasitics", "all (one rule set)", "-"),
    ("final.sdc", "flow constraints", "-", "func and shift"),
]
MODES = {"func": "constraints/{level}_func.sdc", "shift": "constraints/{level}_shift.sdc"}


def commit():
    result = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True, text=True)
    if result.returncode:
        sys.exit("manifest: not a git checkout")
    dirty = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    return result.stdout.strip() + (" with uncommitted changes" if dirty else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def main():
    levels = sys.argv[1:] or ["mxu_tile", "mxu_cluster"]
    head = commit()
    missing = []
    for level in levels:
        rows = [("file", "kind", "corner", "mode", "sha256 (16)")]
        entries = [(name.format(level=level), kind, corner, mode) for name, kind, corner, mode in FILES]
        entries += [(sdc.format(level=level), "mode constraints", "-", mode) for mode, sdc in MODES.items()]
        for name, kind, corner, mode in entries:
            path = os.path.join(ROOT, name if name.startswith("constraints/") else f"build/{level}/{name}")
            if not os.path.isfile(path):
                missing.append(path)
                continue
            rows.append((os.path.relpath(path, ROOT), kind, corner, mode, digest(path)))
        out = os.path.join(ROOT, "build", level, "manifest.txt")
        os.makedirs(os.path.dirname(out), exist_ok=True)
        with open(out, "w") as stream:
            stream.write(f"# {level} hand-off as found in build/ at commit {head}; written by scripts/manifest.py\n")
            for row in rows:
                stream.write("\t".join(row) + "\n")
        print(f"manifest: {out}, {len(rows) - 1} files")
    if missing:
        sys.exit("manifest: missing " + ", ".join(missing))


if __name__ == "__main__":
    main()
