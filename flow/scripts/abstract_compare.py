#!/usr/bin/env python3
# ====================================================================
# abstract_compare.py : Liberty views against flat timing, per port bit
# ====================================================================

import argparse
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CELLS = ("kit", "platform")
CONDITIONS = ("sdc", "slow")
TOLERANCE = 0.001
CHECKS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "max delay",
    ("output", "min"): "min delay",
}


def read(path, failures):
    """{(group, bit, side): slack} of one session, or None."""
    if not os.path.exists(path):
        failures.append(f"missing report {path}")
        return None
    found = {}
    unread = None
    ended = False
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if line == "end":
                ended = True
            elif re.fullmatch(r"session \S+ \S+ \S+ \S+ \S+", line):
                pass
            elif re.fullmatch(r"unread( \S+)*", line):
                unread = set(line.split()[1:])
            else:
                match = re.fullmatch(r"slack (\w+) (input|output) (\S+) (max|min) (INF|-?[0-9]+\.[0-9]+)", line)
                if not match:
                    failures.append(f"{path}:{number}: cannot parse '{line}'")
                    continue
                group, direction, bit, side, value = match.groups()
                found[(group, direction, bit, side)] = math.inf if value == "INF" else float(value)
    if not ended:
        failures.append(f"{path} has no end line")
    return found, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    failures = []
    rows = []
    checked = 0
    for mode in args.modes:
        for corner in args.corners:
            worst = {}
            for condition in CONDITIONS:
                flats = [read(f"{args.dir}/flat_{mode}_{corner}_{cells}_{condition}.txt", failures)
                         for cells in CELLS]
                abstract = read(f"{args.dir}/abstract_{mode}_{corner}_{condition}.txt", failures)
                if abstract is None or None in flats:
                    continue
                unread = flats[0][1]
                if unread is None:
                    failures.append(f"flat {mode} {corner} {condition}: no unread line")
                    unread = set()
                keys = set(flats[0][0])
                for other in (flats[1][0], abstract[0]):
                    if set(other) != keys:
                        failures.append(f"{mode} {corner} {condition}: sessions list other port bits")
                for key in sorted(keys):
                    group, direction, bit, side = key
                    flat = min(session[0].get(key, math.inf) for session in flats)
                    view = abstract[0].get(key, math.inf)
                    if bit in unread:
                        if not math.isinf(flat) or not math.isinf(view):
                            failures.append(f"{mode} {corner} {condition} {bit} {side}: "
                                            f"declared unread but has a path")
                        continue
                    if math.isinf(flat) or any(math.isinf(session[0].get(key, math.inf)) for session in flats):
                        failures.append(f"{mode} {corner} {condition} {bit} {side}: no path in flat timing")
                        continue
                    if math.isinf(view):
                        failures.append(f"{mode} {corner} {condition} {bit} {side}: no path in the view")
                        continue
                    checked += 1
                    difference = view - flat
                    if difference > TOLERANCE:
                        failures.append(f"{mode} {corner} {condition} {bit} {side}: view {view:.4f}, "
                                        f"flat {flat:.4f}, optimistic by {difference:.4f} ns")
                    check = CHECKS[(direction, side)]
                    if group == "ahb_reset":
                        check = {"setup": "recovery", "hold": "removal"}[check]
                    entry = worst.setdefault((group, check),
                                             [-math.inf, "", "", math.inf, "", ""])
                    if difference > entry[0]:
                        entry[0:3] = [difference, bit, condition]
                    if difference < entry[3]:
                        entry[3:6] = [difference, bit, condition]
            for (group, check), entry in worst.items():
                rows.append((mode, corner, group, check, *entry))

    lines = [f"Views of {args.view} against flat timing, per port bit, ns",
             "Difference is view slack less flat slack, the flat slack being the lower of the two",
             "cell revisions. Optimism is the largest difference, pessimism the smallest, negated.",
             "",
             f"{'Mode':<6} {'Corner':<6} {'Ports':<12} {'Check':<10} {'Optimism':>9}  "
             f"{'Bit':<16} {'Cond':<5} {'Pessimism':>9}  {'Bit':<16} {'Cond':<5}"]
    for mode, corner, group, check, optimism, bit, condition, least, least_bit, least_condition in rows:
        lines.append(f"{mode:<6} {corner:<6} {group:<12} {check:<10} {optimism:>9.4f}  {bit:<16} "
                     f"{condition:<5} {-least:>9.4f}  {least_bit:<16} {least_condition:<5}")
    lines.append("")
    lines.append(f"{checked} comparisons, {len(failures)} failures, tolerance {TOLERANCE} ns")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("abstract check: " + ("FAIL" if failures or not checked else "PASS"))
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5 + len(rows)]))
    for line in lines[5 + len(rows):][:40]:
        print(line)
    if len(failures) > 38:
        print(f"... {len(failures) - 38} more failures in {args.out}")
    sys.exit(1 if failures or not checked else 0)


if __name__ == "__main__":
    main()
