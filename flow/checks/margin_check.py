#!/usr/bin/env python3
# ====================================================================
# margin_check.py : setup margin and hold of a final database
# ====================================================================
"""Judge the reports of margin_check.tcl.

Each report is one session: one database, one standard-cell Liberty
revision, one mode and one corner. A report is judged when its revision
is one of --judge; the others are printed for comparison only. A judged
session fails when functional setup lies below --goal, shift setup or
any hold is not positive, or the report cannot be read in full. Every
mode at both corners must be present for each judged revision.

Usage: margin_check.py --goal NS [--judge REV]... REPORT...
"""

import argparse
import re
import sys

FIELDS = {
    "revision": re.compile(r"^Revision\s+(\S+)$"),
    "mode": re.compile(r"^Mode\s+(\S+)$"),
    "corner": re.compile(r"^Corner\s+(\S+)$"),
    "setup": re.compile(r"^Worst setup slack (-?[0-9.]+) ns$"),
    "hold": re.compile(r"^Worst hold slack (-?[0-9.]+) ns$"),
    "setup_below_goal": re.compile(r"^Endpoints below 0\.05 ns: (\d+)$"),
}


def read_report(path):
    """Fields of one report; a field that is missing stays None."""
    found = {name: None for name in FIELDS}
    seen = {name: 0 for name in FIELDS}
    with open(path, encoding="utf-8") as channel:
        for line in channel:
            line = line.rstrip("\n")
            for name, pattern in FIELDS.items():
                match = pattern.match(line)
                if match:
                    seen[name] += 1
                    # The first count line follows the setup figures
                    if found[name] is None:
                        found[name] = match.group(1)
    for name in ("setup", "hold"):
        if found[name] is not None:
            found[name] = float(found[name])
    return found, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=float, required=True)
    parser.add_argument("--judge", action="append")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    args.judge = args.judge or ["0.1.4"]

    failures = []
    rows = []
    sessions = set()
    for path in args.reports:
        try:
            found, seen = read_report(path)
        except OSError as error:
            failures.append(f"{path}: cannot be read ({error})")
            continue
        missing = [name for name in ("revision", "mode", "corner", "setup", "hold") if seen[name] != 1]
        if missing:
            failures.append(f"{path}: no single line for {', '.join(missing)}")
            continue
        judged = found["revision"] in args.judge
        sessions.add((found["revision"], found["mode"], found["corner"]))
        notes = []
        if judged:
            setup_floor = args.goal if found["mode"] == "func" else 0.0
            setup_ok = (found["setup"] >= setup_floor) if found["mode"] == "func" else (found["setup"] > 0.0)
            if not setup_ok:
                notes.append(f"setup {found['setup']:+.3f} ns below {setup_floor:.3f} ns")
            if not found["hold"] > 0.0:
                notes.append(f"hold {found['hold']:+.3f} ns not positive")
            verdict = "FAIL" if notes else "PASS"
            if notes:
                failures.append(f"{path}: " + "; ".join(notes))
        else:
            verdict = "shown"
        rows.append((found["revision"], found["mode"], found["corner"], found["setup"],
                     found["hold"], verdict, path))

    for revision in args.judge:
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                if (revision, mode, corner) not in sessions:
                    failures.append(f"no report for revision {revision}, {mode}, {corner}")

    print(f"{'Revision':<9} {'Mode':<6} {'Corner':<6} {'Setup ns':>9} {'Hold ns':>9}  Verdict  Report")
    for revision, mode, corner, setup, hold, verdict, path in sorted(rows):
        print(f"{revision:<9} {mode:<6} {corner:<6} {setup:>+9.3f} {hold:>+9.3f}  {verdict:<7}  {path}")
    for failure in failures:
        print(f"FAIL {failure}")
    judged = [row for row in rows if row[5] != "shown"]
    print(f"margin: {len(judged) - sum(1 for row in judged if row[5] == 'FAIL')} of {len(judged)} "
          f"sessions passed, {len(failures)} failures; goal {args.goal:.3f} ns on functional setup, "
          f"revisions judged: {' '.join(args.judge)}")
    return 1 if failures or not judged else 0


if __name__ == "__main__":
    sys.exit(main())
