#!/usr/bin/env python3
# ====================================================================
# synth_units.py : synthesized area and constant pins by unit
# ====================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LANE_UNITS = {
    "u_detector": "detector",
    "u_rescaler": "rescaler",
    "u_gain_clamp": "gain and clamp",
    "u_slot_update": "slot state",
    "u_history": "history",
    "u_coefficients": "coefficients",
}
TOP_UNITS = {
    "u_sequencer": "sequencer",
    "u_regbank": "register bank",
    "u_bridge": "bridge",
    "u_core_reset_sync": "reset synchronizers",
    "u_bus_reset_sync": "reset synchronizers",
}
INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$")


def liberty_areas(path):
    areas = {}
    name = None
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def split_items(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current.strip())
    return items


def constant_bits(item):
    match = CONSTANT.match(item)
    if not match:
        return 0
    return int(match.group(1))


def base_name(item):
    return re.sub(r"\[\d+\]$", "", item.strip().lstrip("\\").strip())


def unit_of(name):
    path = name.lstrip("\\")
    path = path.replace("$flatten\\", "").replace(".\\", ".")
    path = re.sub(r"\$abc\$.*$", "", path)
    parts = [part for part in path.split(".") if part]
    if not parts:
        return "top"
    if parts[0].startswith("u_lane"):
        if len(parts) > 1 and parts[1] == "u_fir":
            if any("u_product" in part for part in parts):
                return f"{parts[0]} FIR products and rows"
            if "u_sum" in parts:
                return f"{parts[0]} FIR tree"
            return f"{parts[0]} FIR outside the helpers"
        if len(parts) > 1 and parts[1] in LANE_UNITS:
            return f"{parts[0]} {LANE_UNITS[parts[1]]}"
        return f"{parts[0]} slot state"
    return TOP_UNITS.get(parts[0], "top")


def read_netlist(path):
    instances = []
    ports = []
    outputs = set()
    tied_outputs = 0
    with open(path) as channel:
        current = None
        for line in channel:
            match = re.match(r"^\s*(output|assign)\s+(.*);$", line)
            if match and current is None:
                if match.group(1) == "output":
                    names = re.sub(r"\[[^]]*\]", "", match.group(2)).split(",")
                    ports += [name.strip() for name in names]
                    outputs.update(name.strip() for name in names)
                else:
                    target, value = match.group(2).split("=", 1)
                    items = split_items(value)
                    ports += items
                    if target.strip() in outputs:
                        tied_outputs += sum(constant_bits(item) for item in items)
                continue
            match = INSTANCE.match(line)
            if match and not line.startswith("  module"):
                current = {"type": match.group(1), "name": match.group(2), "pins": {}}
                instances.append(current)
                continue
            if current is None:
                continue
            if line.strip() == ");":
                current = None
                continue
            match = CONNECTION.match(line)
            if match:
                current["pins"][match.group(1)] = split_items(match.group(2))
    return instances, ports, tied_outputs


def summarize(path, areas):
    instances, ports, tied_outputs = read_netlist(path)
    if not instances:
        sys.exit(f"synth_units: no cell instances read from {path}")
    area = Counter()
    cells = Counter()
    flops = Counter()
    constants = Counter()
    sources = Counter()
    uses = Counter()
    constant_flops = []
    unknown = set()

    for item in ports:
        uses[item] += 1
    for instance in instances:
        for pin, items in instance["pins"].items():
            if pin in ("Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"):
                continue
            for item in items:
                uses[item] += 1

    for instance in instances:
        kind = instance["type"]
        unit = unit_of(instance["name"])
        if kind == SRAM:
            unit = unit.split()[0] + " SRAM pins"
        elif kind not in areas:
            unknown.add(kind)
        area[unit] += areas.get(kind, 0.0)
        cells[unit] += 1
        is_flop = "df" in kind
        if is_flop:
            flops[unit] += 1
        for pin, items in instance["pins"].items():
            bits = sum(constant_bits(item) for item in items)
            if not bits:
                continue
            constants[unit] += bits
            if kind == SRAM:
                source = "SRAM " + ("masks" if pin.endswith("_BM") else
                                    "test pins" if "BIST" in pin else "delay pins" if pin.endswith("DLY") else "other pins")
            elif is_flop and pin == "RESET_B":
                source = "flip-flops without reset"
            elif is_flop:
                source = "flip-flop data (constant register)"
                constant_flops.append(instance["name"])
            elif " FIR " in unit:
                source = "FIR logic (product rows and tree)"
            elif unit.endswith("gain and clamp"):
                source = "gain multiply logic"
            else:
                source = "other logic"
            sources[source] += bits

    # Every constant pin and constant output port gets a tie cell
    tie_area = areas["sg13g2_tielo"]
    for unit, bits in constants.items():
        area[unit] += bits * tie_area
    constants["top"] += tied_outputs
    area["top"] += tied_outputs * tie_area
    sources["output ports"] += tied_outputs

    port_names = {base_name(item) for item in ports}
    dead_flops = []
    for instance in instances:
        if "df" not in instance["type"]:
            continue
        outputs = instance["pins"].get("Q", [])
        if outputs and all(uses[item] == 0 and base_name(item) not in port_names for item in outputs):
            dead_flops.append(instance["name"])

    if unknown:
        sys.exit(f"synth_units: no Liberty area for {sorted(unknown)}")
    return {"area": area, "cells": cells, "flops": flops, "constants": constants,
            "sources": sources, "constant_flops": constant_flops, "dead_flops": dead_flops}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--list", action="store_true", help="name every constant or unloaded register")
    parser.add_argument("netlists", nargs="+", help="LABEL=PATH of a netlist by unit")
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    labels = []
    results = {}
    for entry in arguments.netlists:
        label, _, path = entry.partition("=")
        labels.append(label)
        results[label] = summarize(path, areas)

    units = sorted({unit for result in results.values() for unit in result["area"]},
                   key=lambda unit: (not unit.startswith("u_lane"), unit))

    print("Standard-cell area by unit with its tie cells, um2 (flip-flops, constant pins)")
    print(f"{'Unit':34s}" + "".join(f"{label:>28s}" for label in labels))
    totals = defaultdict(lambda: [0.0, 0, 0])
    for unit in units:
        row = f"{unit:34s}"
        for label in labels:
            result = results[label]
            figures = (result["area"][unit], result["flops"][unit], result["constants"][unit])
            row += f"{figures[0]:>14,.0f} {figures[1]:>6d} {figures[2]:>6d}"
            for index in range(3):
                totals[label][index] += figures[index]
        print(row)
    row = f"{'Total':34s}"
    for label in labels:
        row += f"{totals[label][0]:>14,.0f} {totals[label][1]:>6d} {totals[label][2]:>6d}"
    print(row)

    print()
    print("Constant pins by source (one tie cell each)")
    sources = sorted({source for result in results.values() for source in result["sources"]})
    print(f"{'Source':40s}" + "".join(f"{label:>10s}" for label in labels))
    for source in sources:
        print(f"{source:40s}" + "".join(f"{results[label]['sources'][source]:>10d}" for label in labels))

    print()
    print("Registers with a constant input or no load")
    print(f"{'Kind':40s}" + "".join(f"{label:>10s}" for label in labels))
    print(f"{'constant data input':40s}" + "".join(f"{len(results[label]['constant_flops']):>10d}" for label in labels))
    print(f"{'output unloaded':40s}" + "".join(f"{len(results[label]['dead_flops']):>10d}" for label in labels))
    if arguments.list:
        for label in labels:
            for name in results[label]["constant_flops"]:
                print(f"{label} constant {name}")
            for name in results[label]["dead_flops"]:
                print(f"{label} unloaded {name}")


if __name__ == "__main__":
    main()
