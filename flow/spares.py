import collections
import csv
import re
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: spares.py DATABASE OUTPUT.csv")
database, output = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"{database} holds no design")
scale = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    match = re.match(r"^spare_([a-z_0-9]+?)_([0-9]+)_(tie|[0-9]+)$", inst.getName())
    if not match:
        continue
    bounds = inst.getBBox()
    rows.append({
        "group": f"spare_{match.group(1)}_{match.group(2)}",
        "region": match.group(1),
        "instance": inst.getName(),
        "cell": inst.getMaster().getName(),
        "x_um": f"{bounds.xMin() / scale:.3f}",
        "y_um": f"{bounds.yMin() / scale:.3f}",
        "orient": inst.getOrient(),
        "status": inst.getPlacementStatus(),
    })
if not rows:
    sys.exit(f"{database} has no spare cells")

rows.sort(key=lambda row: (row["region"], row["group"], row["instance"]))
with open(output, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

# summary by region and by cell
groups = collections.defaultdict(set)
cells = collections.Counter()
area = 0.0
for row in rows:
    groups[row["region"]].add(row["group"])
    cells[row["cell"]] += 1
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight() / scale ** 2
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
print(f"{len(rows)} spare cells in {sum(len(names) for names in groups.values())} groups, {area:.1f} um2, "
      f"{100.0 * len(rows) / len(logic):.2f}% of {len(logic)} core cells")
for region in sorted(groups):
    print(f"  {region:16s} {len(groups[region]):4d} groups")
for cell, count in sorted(cells.items()):
    print(f"  {cell:24s} {count:5d}")
print(f"listed in {output}")
