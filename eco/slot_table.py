# ====================================================================
# slot_table.py : slot-state slacks before and after the ECO
# ====================================================================

import re
import sys

flow_path, base_path, eco_path = sys.argv[1:4]
row = re.compile(r"^(\d)\s+(\w+)\s+(slow|fast)\s+(setup|hold)\s+(-?\d+\.\d+)\s+(\S+)$")
worst = re.compile(r"^Worst (setup|hold) slack of the block at (slow|fast): (-?\d+\.\d+) ns at (\S+)$")


def read(path):
    rows, block = {}, {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = row.match(line)
            if match:
                rows[match.group(1, 2, 3, 4)] = float(match.group(5))
            match = worst.match(line)
            if match:
                block[match.group(1, 2)] = (float(match.group(3)), match.group(4))
    if len(rows) != 48 or len(block) != 4:
        sys.exit(f"slot_table: {path} holds {len(rows)} of 48 path rows and {len(block)} of 4 block rows")
    return rows, block


flow, flow_block = read(flow_path)
base, base_block = read(base_path)
eco, eco_block = read(eco_path)

print("Slack of the slot-state paths, ns")
print("Flow: base on the flow's extraction. Base and ECO: on sign-off's extraction.")
print("Every column times with the kit's Liberty, as the flow does.")
print()
print(f"{'Lane':<5} {'Path':<14} {'Corner':<6} {'Check':<6} {'Flow':>8} {'Base':>8} {'ECO':>8} {'Change':>8}")
for key in sorted(base):
    lane, path, corner, check = key
    print(f"{lane:<5} {path:<14} {corner:<6} {check:<6} {flow[key]:8.3f} {base[key]:8.3f} {eco[key]:8.3f} "
          f"{eco[key] - base[key]:+8.3f}")
print()
print("Worst slack of the block, ns")
for key in sorted(base_block):
    check, corner = key
    print(f"{check:<6} {corner:<5} flow {flow_block[key][0]:7.3f}  base {base_block[key][0]:7.3f}  "
          f"ECO {eco_block[key][0]:7.3f}  at {eco_block[key][1]}")
