# ==============================================================================
# readback_gds.py
# Cells, partitions and fill of the handed-off GDS
# ==============================================================================

# Run as: klayout -zz -r scripts/readback_gds.py -rd gds_files="A.gds B.gds"
#         -rd partition=dce_channel -rd report=FILE

import re
import sys

import pya

FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")

lines = []
faults = []

for gds in gds_files.split():
    layout = pya.Layout()
    layout.read(gds)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        faults.append("%s: %d top cells" % (gds, len(top_cells)))
        continue
    top = top_cells[0]
    box = top.dbbox()
    lines.append("gds %s top %s %.3f x %.3f um, %d cells"
                 % (gds, top.name, box.width(), box.height(), layout.cells()))

    # Instances of each cell directly below a cell
    def children(cell):
        counts = {}
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            counts[name] = counts.get(name, 0) + instance.size()
        return counts

    def fill_count(counts):
        return sum(number for name, number in counts.items() if FILL.match(name))

    counts = children(top)
    lines.append("  %s: %d instances, %d fill" % (top.name, sum(counts.values()), fill_count(counts)))
    if not fill_count(counts):
        faults.append("%s: no fill in %s" % (gds, top.name))

    # A merged partition is a cell with its own cells and fill.
    if top.name != partition and partition in counts:
        inner = children(layout.cell(partition))
        lines.append("  %s: placed %d times, %d instances, %d fill"
                     % (partition, counts[partition], sum(inner.values()), fill_count(inner)))
        if not inner or not fill_count(inner):
            faults.append("%s: %s is empty or has no fill" % (gds, partition))
    elif top.name != partition:
        faults.append("%s: no %s cell" % (gds, partition))

    # Cells with no shapes and no instances, as the macros without a layout
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    lines.append("  empty cells: %s" % (", ".join(empty) or "none"))

lines.append("FAIL" if faults else "PASS")
lines.extend("  " + fault for fault in faults)

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
