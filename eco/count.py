# ====================================================================
# count.py : instances added and moved by the ECO
# ====================================================================

import argparse
import json
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("report")
parser.add_argument("--max-added", type=int, default=150)
parser.add_argument("--max-moved", type=int, default=300)
parser.add_argument("--boxes", help="JSON file for the outlines of added logic cells")
args = parser.parse_args()


def instances(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        print(f"count: cannot read {path}")
        sys.exit(1)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    table = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        table[inst.getName()] = {
            "master": master.getName(),
            "place":  (*inst.getLocation(), inst.getOrient()),
            "fill":   master.getType() == "CORE_SPACER",
            "box":    [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu],
        }
    return table


base = instances(args.base)
eco = instances(args.eco)

# ====================================================================
# Differences
# ====================================================================

added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
common = sorted(set(base) & set(eco))
moved = [name for name in common if base[name]["place"] != eco[name]["place"]]
resized = [name for name in common if base[name]["master"] != eco[name]["master"]]


def split(names, table):
    fill = sum(1 for name in names if table[name]["fill"])
    return len(names) - fill, fill


rows = [
    ("added", added, eco),
    ("removed", removed, base),
    ("moved", moved, eco),
    ("resized", resized, eco),
]

# ====================================================================
# Report
# ====================================================================

lines = [
    f"base database  {args.base}",
    f"ECO database   {args.eco}",
    "",
    f"{'instances':<10} {'logic':>7} {'fill':>7} {'total':>7} {'limit':>7}",
]
limits = {"added": args.max_added, "moved": args.max_moved}
failed = []
for label, names, table in rows:
    logic, fill = split(names, table)
    limit = limits.get(label)
    lines.append(f"{label:<10} {logic:>7} {fill:>7} {len(names):>7} {limit if limit is not None else '-':>7}")
    if limit is not None and logic > limit:
        failed.append(f"{label} {logic} > {limit}")

lines.append("")
lines.append("Limits apply to the logic instances. Fill cells are counted apart, since")
lines.append("the refill around each new cell renames the fill in its row.")
lines.append("")
lines.append("Logic instances added:")
for name in added:
    if not eco[name]["fill"]:
        lines.append(f"  {name:<60} {eco[name]['master']}")
lines.append("Logic instances moved or resized:")
for name in sorted(set(moved) | set(resized)):
    if not eco[name]["fill"]:
        lines.append(f"  {name:<60} {base[name]['master']} -> {eco[name]['master']}")
lines.append("Logic instances removed:")
for name in removed:
    if not base[name]["fill"]:
        lines.append(f"  {name:<60} {base[name]['master']}")
lines.append("")
lines.append("result: " + ("FAIL, " + ", ".join(failed) if failed else "PASS"))

if args.boxes:
    with open(args.boxes, "w") as handle:
        json.dump({name: eco[name]["box"] for name in added if not eco[name]["fill"]}, handle, indent=1)

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:9]))
print(lines[-1])
sys.exit(1 if failed else 0)
