import argparse
import hashlib
import pathlib
import sys

import klayout.db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

views = pathlib.Path(arguments.views)
design = arguments.design
files = [pathlib.Path(arguments.gds)] + [
    views / name
    for name in (
        f"{design}.v",
        f"{design}_physical.v",
        f"{design}.spef",
        f"{design}_func.sdc",
        f"{design}_shift.sdc",
        f"{design}_scan_chains.txt",
    )
]
missing = [str(path) for path in files if not path.is_file()]
if missing:
    sys.exit(f"manifest: missing {', '.join(missing)}")

# GDS CELLS
# The SRAMs are empty cells in the GDS, so the integrator must merge their layout.
layout = klayout.db.Layout()
layout.read(str(files[0]))
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"manifest: GDS top cells {tops}, expected {design}")
top = layout.cell(design)
empty = {}
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.is_empty():
        empty[cell.name] = empty.get(cell.name, 0) + 1

lines = [
    "# SHA-256 of the hand-off views of the release run, written by flow/view_manifest.py",
    f"# GDS top cell {design}, empty cells: "
    + (", ".join(f"{name} ({count} instances)" for name, count in sorted(empty.items())) or "none"),
]
lines += [f"{sha256(path)}  {path}" for path in files]
pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
