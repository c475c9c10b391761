"""Cell count and area of each unit, from the hierarchical synthesis report.

Yosys prints large areas with three digits, so unit areas are approximate.
"""

import re
import sys

report = sys.argv[1] if len(sys.argv) > 1 else \
    "build/flow/reports/asap7/lacquer_pmi/base/synth_stat.txt"
text = open(report).read()
if "=== design hierarchy ===" not in text:
    sys.exit(f"{report}: no design hierarchy section")
table = text.split("=== design hierarchy ===", 1)[1].split("\n\n")[1]

rows = []
for line in table.splitlines():
    match = re.match(r"^\s*(\d+)\s+(\S+)\s+(\S+)$", line)
    if match:
        cells, area, module = match.groups()
        rows.append((match.start(3), int(cells), float(area), module.split("$")[0]))
    elif not line.lstrip().startswith(("+", "|")):
        sys.exit(f"{report}: unparsed line '{line}'")
if not rows:
    sys.exit(f"{report}: hierarchy table not parsed")

top_gap, top_cells, top_area, top = rows[0]
# Each unit's row is followed by its submodules' rows, further indented.
units = {}
for gap, cells, area, module in rows[1:]:
    if gap == top_gap:
        unit = module
    total = units.setdefault(unit, [0, 0.0])
    total[0] += cells
    total[1] += area

print(f"{'unit':24s} {'cells':>8s} {'area um2':>10s}")
for module, (cells, area) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{module:24s} {cells:8d} {area:10.1f}")
rest_cells = top_cells - sum(cells for cells, _ in units.values())
print(f"{'top level':24s} {rest_cells:8d}")
print(f"{top:24s} {top_cells:8d} {top_area:10.1f}")
