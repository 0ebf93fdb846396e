# ====================================================================
# reset_cross_lint.py : reset-cleared flip-flops feeding uncleared ones
# ====================================================================

import argparse
import json
import sys
from collections import defaultdict

FLOPS = {"$_DFF_P_", "$_DFF_PN0_", "$_DFF_PN1_"}


def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]
    names = bit_names(module)

    # Sinks of every net bit
    sinks = defaultdict(list)
    flops = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    sinks[bit].append((cell_name, port))
        if cell["type"] in FLOPS:
            flops[cell_name] = cell
        elif not cell["type"].startswith("$_"):
            print(f"FAIL unexpected cell {cell['type']} {cell_name}")
            return 1

    def reset_of(cell):
        bits = cell["connections"].get("R")
        return bits[0] if bits else None

    def q_name(cell):
        return names.get(cell["connections"]["Q"][0], "?")

    # Forward through logic from each cleared flip-flop to the D pins it reaches
    cleared = defaultdict(list)
    problems = []
    for cell_name, cell in flops.items():
        reset = reset_of(cell)
        if reset is None:
            continue
        cleared[names.get(reset, str(reset))].append(q_name(cell))
        frontier = list(cell["connections"]["Q"])
        seen = set(frontier)
        while frontier:
            bit = frontier.pop()
            for sink_name, port in sinks[bit]:
                sink = module["cells"][sink_name]
                if sink_name in flops:
                    if port == "D" and reset_of(sink) != reset:
                        problems.append((names.get(reset, str(reset)), q_name(cell), q_name(sink)))
                    continue
                for out_port, out_bits in sink["connections"].items():
                    if sink["port_directions"].get(out_port) == "output":
                        for out_bit in out_bits:
                            if out_bit not in seen:
                                seen.add(out_bit)
                                frontier.append(out_bit)

    # Report, bits grouped by register
    def base(name):
        return name.split("[")[0]

    for reset, cells in sorted(cleared.items()):
        groups = sorted({base(cell) for cell in cells})
        print(f"- {reset} clears {len(cells)} flip-flops: {' '.join(groups)}")
    grouped = defaultdict(set)
    for reset, source, sink in set(problems):
        grouped[(reset, base(source), base(sink))].add(sink)
    for (reset, source, sink), bits in sorted(grouped.items()):
        print(f"ERROR {source}, cleared by {reset}, feeds {sink} ({len(bits)} bits), which {reset} does not clear")
    count = len(set(problems))
    print(f"reset_cross_lint: {'PASS' if count == 0 and cleared else 'FAIL'}, {count} paths")
    return 0 if count == 0 and cleared else 1


if __name__ == "__main__":
    sys.exit(main())
