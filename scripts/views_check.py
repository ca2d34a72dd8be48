import collections
import re
import sys
from pathlib import Path

import pya

# Run by KLayout with -rd views=FOLDER, on the folder that make views wrote.
folder = Path(views)  # noqa: F821
top_name = "saury_qkd"
tolerance = 0.005  # um
failures = []

layout = pya.Layout()
layout.read(str(folder / f"{top_name}.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    failures.append(f"top cells are {tops}, not {top_name} alone")
top = layout.cell(top_name)

# OUTLINE
# The abstract gives the die, and the seal ring's outer edge lies on it.
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", (folder / f"{top_name}.lef").read_text(), re.M)
if not size:
    failures.append("the abstract has no SIZE line")
counts = collections.Counter()
if top is not None and size:
    width, height = float(size.group(1)), float(size.group(2))
    box = top.dbbox()
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > tolerance:
        failures.append(f"the layout spans {box}, the abstract 0 0 {width} {height}")
    for instance in top.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    seal = [instance.dbbox() for instance in top.each_inst() if layout.cell(instance.cell_index).name == "sealring"]
    if len(seal) != 1 or seal[0] != box:
        failures.append(f"{len(seal)} seal rings, none on the outline" if len(seal) != 1
                        else f"the seal ring spans {seal[0]}, the layout {box}")
    fill = [name for name in counts if name.startswith("FILL_")]
    if not fill or any(layout.cell(name).bbox().empty() for name in fill):
        failures.append(f"{len(fill)} fill cells are placed, or one of them is empty")

# NETLIST CELLS
# Every cell of the supply netlist must be in the layout with shapes, and
# placed as often as the netlist names it.
netlist = collections.Counter()
text = (folder / f"{top_name}_pg.v").read_text()
for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
    if master not in ("module", "input", "output", "inout", "wire", "assign"):
        netlist[master] += 1
if not netlist:
    failures.append("the supply netlist names no cell")
for master, count in sorted(netlist.items()):
    cell = layout.cell(master)
    if cell is None or cell.bbox().empty():
        failures.append(f"{master} of the netlist has no shapes in the layout")
    elif counts[master] != count:
        failures.append(f"{master} is placed {counts[master]} times, the netlist has {count}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"gds read back: {len(failures)} checks failed")
    sys.exit(1)
print(f"gds read back: {sum(netlist.values())} netlist cells of {len(netlist)} kinds placed, "
      f"{sum(counts[name] for name in counts if name.startswith('FILL_'))} metal fill cells, seal ring on the outline")
