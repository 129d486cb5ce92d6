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

# Each compare-stage group against the splices that it would make: between the driver of a merged
# valid or state bit and the gate that drives that bit's write data, a spare adds the detour
# from that leg to the group and back.
fields = {104: "valid", 125: "state0", 126: "state1", 127: "state2"}
legs = collections.defaultdict(list)


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def centre(inst):
    bounds = inst.getBBox()
    return ((bounds.xMin() + bounds.xMax()) / 2 / scale, (bounds.yMin() + bounds.yMax()) / 2 / scale)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


for inst in block.getInsts():
    match = re.match(r"^g_flow_bank\[([0-9]+)\]\.u_bank\.u_port\.u_sram\.", inst.getName().replace("\\", ""))
    if not match or not inst.getMaster().isBlock():
        continue
    for way in (0, 1):
        for field, label in fields.items():
            iterm = inst.findITerm(f"wd_in[{way * 128 + field}]")
            gate = driver(iterm.getNet()) if iterm else None
            if gate is None:
                continue
            # the merged bit is the gate's input of fewest loads, the other being the clear
            inputs = [term.getNet() for term in gate.getITerms() if term.isInputSignal() and term.getNet()]
            source = driver(min(inputs, key=lambda net: len(net.getITerms()), default=None))
            if source is not None and not source.getMaster().isBlock():
                legs[f"flow_bank{match.group(1)}_way{way}"].append((label, centre(source), centre(gate)))

compare = sorted(region for region in groups if re.match(r"^flow_bank[0-9]+_way[01]$", region))
if compare:
    print("compare-stage groups: leg from merged bit to write-data gate, and the detour through the group (um)")
    for region in compare:
        members = [row for row in rows if row["region"] == region]
        point = (sum(float(row["x_um"]) for row in members) / len(members),
                 sum(float(row["y_um"]) for row in members) / len(members))
        if len(legs[region]) != len(fields):
            sys.exit(f"{region}: {len(legs[region])} of {len(fields)} merged bits traced to their write-data gates")
        text = "  ".join(f"{label} {distance(source, gate):5.1f}/{distance(source, point) + distance(point, gate) - distance(source, gate):5.1f}"
                         for label, source, gate in legs[region])
        worst = max(distance(source, point) + distance(point, gate) - distance(source, gate) for _, source, gate in legs[region])
        print(f"  {region:16s} {text}  worst detour {worst:5.1f}")
