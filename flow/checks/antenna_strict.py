# ====================================================================
# antenna_strict.py : the strict antenna deck's copy and its report
# ====================================================================
#
#   antenna_strict.py --deck-only KIT_DECK STRICT_DECK
#       confirms that the copy differs from the kit's deck in the three
#       places that make it strict, and nowhere else but script_dir
#   antenna_strict.py REPORT.lyrdb KLAYOUT.log
#       lists every marker of the report by rule and fails on any, or
#       on a report or log that does not show a whole run

import re
import sys
import xml.etree.ElementTree as ElementTree

# Each strict line, and the kit line it replaces
STRICT = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def fail(message):
    print(f"FAIL antenna strict: {message}")
    sys.exit(1)


def check_deck(kit_path, strict_path):
    kit = open(kit_path).read().splitlines()
    strict = open(strict_path).read().splitlines()
    if len(kit) != len(strict):
        fail(f"the copy has {len(strict)} lines, the kit's deck {len(kit)}")
    found = {old: 0 for old, _ in STRICT}
    for number, (old_line, new_line) in enumerate(zip(kit, strict), 1):
        if old_line == new_line:
            continue
        if re.match(r"^ *script_dir = ", old_line) and re.match(r"^ *script_dir = '", new_line):
            continue
        for old, new in STRICT:
            if old in old_line and old_line.replace(old, new) == new_line:
                found[old] += 1
                break
        else:
            fail(f"line {number} changed beyond the strict edits: {new_line.strip()}")
    for old, count in found.items():
        if count != 1:
            fail(f"'{old}' replaced {count} times, once expected")
    print(f"antenna strict: deck {strict_path} differs from {kit_path} in the {len(STRICT)} strict edits")


def check_report(report_path, log_path):
    try:
        log = open(log_path).read()
    except OSError as error:
        fail(f"no log: {error}")
    for line in log.splitlines():
        if re.search(r"\bERROR\b|Error|error:", line):
            fail(f"the log has an error: {line.strip()}")
    # The deck's last rule is Ant.i
    if "Executing rule Ant.i" not in log:
        fail("the log does not reach the deck's last rule, Ant.i")
    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report: {error}")
    rules = [category.findtext("name") for category in root.iter("category")
             if category.findtext("name")]
    if not rules:
        fail("the report lists no rules")
    markers = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.setdefault(rule, []).append(values)
    # The ratio that a rule judges, such as sum_m1_m3 for Ant.b_Metal3
    def ratio(values):
        figures = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", "; ".join(values)))
        return max((float(value) for name, value in figures.items()
                    if name.startswith("sum_") or name.endswith("_ratio")), default=None)

    print(f"antenna strict: {len(rules)} rules in {report_path}")
    for rule in rules:
        found = markers.get(rule, [])
        print(f"  {rule:<24} {len(found):6d}")
        for values in found[:10]:
            shape = next((value for value in values if value.startswith("polygon")), values[0] if values else "")
            largest = ratio(values)
            print(f"      {shape[:120]}  largest ratio {'none' if largest is None else f'{largest:.1f}'}")
        if len(found) > 10:
            print(f"      ... and {len(found) - 10} more")
    unknown = sorted(set(markers) - set(rules))
    if unknown:
        fail(f"markers of rules the report does not list: {', '.join(unknown)}")
    total = sum(len(found) for found in markers.values())
    if total:
        fail(f"{total} markers")
    print(f"PASS antenna strict: 0 markers in {len(rules)} rules")


if len(sys.argv) == 4 and sys.argv[1] == "--deck-only":
    check_deck(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 3:
    check_report(sys.argv[1], sys.argv[2])
else:
    print(__doc__ if __doc__ else "usage: antenna_strict.py REPORT LOG | --deck-only KIT STRICT")
    sys.exit(2)
