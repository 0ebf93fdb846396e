# ====================================================================
# patch_netlist.py : gate patch of the ECO from the resynthesized RTL
# ====================================================================

import json
import random
import re
import sys

import odb
from openroad import Design, Tech

base_path, synth_path, patch_path = sys.argv[1:4]
liberty_paths = sys.argv[4:]

width = 8192
mask = (1 << width) - 1


def fail(message):
    print(f"patch_netlist: {message}")
    sys.exit(1)


# ====================================================================
# Cell functions
# ====================================================================

# Each combinational output becomes a Python expression over its inputs.
# Outputs of flip-flops, latches and clock gates are cut points.
cells = {}
name = None
depth = 0
pin = None
for path in liberty_paths:
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if match and depth == 1:
                name = match.group(1)
                cells[name] = {"inputs": [], "outputs": {}, "sequential": False}
            if name is not None:
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and depth == 2:
                    pin = match.group(1)
                if re.match(r"(ff|latch|statetable)\s*\(", text) and depth == 2:
                    cells[name]["sequential"] = True
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and depth == 3 and pin is not None:
                    key = "inputs" if match.group(1) == "input" else "outputs"
                    if key == "inputs":
                        cells[name]["inputs"].append(pin)
                    else:
                        cells[name]["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and depth == 3 and pin is not None:
                    cells[name]["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                name = None

if not cells:
    fail("no cells read from Liberty")


def compile_function(text, inputs):
    if text is None:
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")

    # A constant 1 is the all-ones word, which -1 gives once masked
    expression = re.sub(r"\b1\b", "(-1)", expression)
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in inputs:
            return None
    return compile(expression, "<liberty>", "eval")


functions = {}
for cell_name, cell in cells.items():
    functions[cell_name] = {}
    if cell["sequential"]:
        continue
    for output, text in cell["outputs"].items():
        code = compile_function(text, cell["inputs"])
        if code is not None:
            functions[cell_name][output] = code


def evaluate(cell_name, output, values):
    return eval(functions[cell_name][output], {}, values) & mask


# ====================================================================
# Cut points
# ====================================================================

# Registers keep their RTL names, without the mapping suffix. Ports,
# register outputs and macro outputs get the same random words in both
# netlists. A quarter of the words is biased towards 0 and a quarter
# towards 1, so that wide compares are exercised.
def register_key(instance):
    return instance.replace("\\", "").split("$")[0]


def cut_value(key):
    generator = random.Random(key)
    quarter = width // 4
    words = []
    for kind in range(4):
        value = generator.getrandbits(quarter)
        if kind == 2:
            for _ in range(3):
                value &= generator.getrandbits(quarter)
        if kind == 3:
            for _ in range(3):
                value |= generator.getrandbits(quarter)
        words.append(value)
    total = 0
    for value in words:
        total = (total << quarter) | value
    return total


# ====================================================================
# Netlist simulation
# ====================================================================

def simulate(instances, macro_outputs, port_nets, constant_nets, renamed=None):
    renamed = renamed or {}
    values = dict(constant_nets)
    for port, net in port_nets.items():
        values[net] = cut_value(f"port {register_key(port)}")

    pending = []
    for inst_name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None or cell["sequential"]:
            for output in (cell["outputs"] if cell else {}):
                net = pins.get(output)
                if net is not None:
                    key = renamed.get(inst_name, register_key(inst_name))
                    values[net] = cut_value(f"{key} {output}")
            if cell is None:
                for pin_name, net in pins.items():
                    if (inst_name, pin_name) in macro_outputs:
                        values[net] = cut_value(f"{register_key(inst_name)} {pin_name}")
            continue
        pending.append(inst_name)

    loads = {}
    missing = {}
    for inst_name in pending:
        master, pins = instances[inst_name]
        unknown = {pins[pin_name] for pin_name in cells[master]["inputs"]
                   if pin_name in pins and pins[pin_name] not in values}
        missing[inst_name] = len(unknown)
        for net in unknown:
            loads.setdefault(net, []).append(inst_name)

    ready = [inst_name for inst_name in pending if missing[inst_name] == 0]
    done = 0
    while ready:
        inst_name = ready.pop()
        done += 1
        master, pins = instances[inst_name]
        inputs = {pin_name: values.get(pins.get(pin_name), 0) for pin_name in cells[master]["inputs"]}
        for output, code in functions[master].items():
            net = pins.get(output)
            if net is None:
                continue
            values[net] = eval(code, {}, inputs) & mask
            for load in loads.pop(net, []):
                missing[load] -= 1
                if missing[load] == 0:
                    ready.append(load)
    if done != len(pending):
        fail(f"{len(pending) - done} cells are in a loop or read an undriven net")
    return values


# ====================================================================
# Base database
# ====================================================================

tech = Tech()
design = Design(tech)
design.readDb(base_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

base_instances = {}
base_drivers = {}
base_macro_outputs = set()
base_location = {}
for inst in block.getInsts():
    master = inst.getMaster()
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins[iterm.getMTerm().getName()] = net.getName()
        if iterm.isOutputSignal():
            base_drivers[net.getName()] = (inst.getName(), iterm.getMTerm().getName())
    if master.isBlock():
        for pin_name, net in pins.items():
            if (inst.getName(), pin_name) == base_drivers.get(net):
                base_macro_outputs.add((inst.getName(), pin_name))
    base_instances[inst.getName()] = (master.getName(), pins)
    box = inst.getBBox()
    base_location[inst.getName()] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

base_ports = {bterm.getName(): bterm.getNet().getName() for bterm in block.getBTerms()
              if bterm.getIoType() == "INPUT" and bterm.getNet() is not None}
base_values = simulate(base_instances, base_macro_outputs, base_ports, {})
print(f"patch_netlist: base simulated, {len(base_values)} nets")

# ====================================================================
# Resynthesized netlist
# ====================================================================

with open(synth_path) as handle:
    source = handle.read()

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


synth_instances = {}
synth_macro_outputs = set()
constant_nets = {}
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
for match in instance_pattern.finditer(source):
    master, inst_name, body = match.group(1), net_name(match.group(2)), match.group(3)
    pins = {}
    for pin_match in re.finditer(r"\.(\w+)\(([^()]*)\)", body):
        text = pin_match.group(2).strip()
        if not text:
            continue
        if text.startswith("{"):
            bits = [bit for bit in text.strip("{} ").split(",")]
            connections = [(f"{pin_match.group(1)}[{len(bits) - 1 - index}]", bit.strip())
                           for index, bit in enumerate(bits)]
        else:
            connections = [(pin_match.group(1), text)]
        for pin_name, bit in connections:
            if re.fullmatch(r"1'[hb]([01])", bit):
                constant = f"constant {bit}"
                constant_nets[constant] = mask if bit.endswith("1") else 0
                pins[pin_name] = constant
            else:
                pins[pin_name] = net_name(bit)
    synth_instances[inst_name] = (master, pins)
    if master not in cells:
        for pin_name in pins:
            if re.match(r"[AB]_DOUT\[", pin_name):
                synth_macro_outputs.add((inst_name, pin_name))

aliases = {}
for match in re.finditer(r"^\s*assign\s+(" + identifier + r")\s*=\s*(" + identifier + r"|\d+'[hb][01])\s*;",
                         source, re.M):
    aliases[net_name(match.group(1))] = net_name(match.group(2))
if aliases:
    fail(f"{len(aliases)} assign statements in the resynthesized netlist are not handled")

synth_ports = {}
for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", source, re.M):
    if match.group(1) is None:
        synth_ports[match.group(3)] = match.group(3)
    else:
        high, low = int(match.group(1)), int(match.group(2))
        for bit in range(min(high, low), max(high, low) + 1):
            synth_ports[f"{match.group(3)}[{bit}]"] = f"{match.group(3)}[{bit}]"

synth_values = simulate(synth_instances, synth_macro_outputs, synth_ports, constant_nets)
print(f"patch_netlist: resynthesized netlist simulated, {len(synth_values)} nets")

# ====================================================================
# Unnamed registers
# ====================================================================

# Synthesis numbers the registers that it makes out of a state machine,
# so their names differ between the two netlists. Each is paired with the
# base register whose input has the same function, and renamed to it.
def unnamed_registers(instances, values):
    found = {}
    for inst_name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is not None and cell["sequential"] and "D" in pins \
                and re.fullmatch(r"_\d+_", register_key(inst_name)):
            found[inst_name] = values.get(pins["D"])
    return found


base_unnamed = unnamed_registers(base_instances, base_values)
synth_unnamed = unnamed_registers(synth_instances, synth_values)
renamed = {}
if synth_unnamed:
    by_word = {}
    for inst_name, word in base_unnamed.items():
        by_word.setdefault(word, []).append(inst_name)
    for inst_name, word in sorted(synth_unnamed.items()):
        partners = by_word.get(word, [])
        if word is None or len(partners) != 1:
            fail(f"unnamed register {inst_name} has {len(partners)} partners in the base")
        renamed[inst_name] = register_key(partners[0])
    if len(set(renamed.values())) != len(renamed):
        fail("two unnamed registers share a partner in the base")
    synth_values = simulate(synth_instances, synth_macro_outputs, synth_ports, constant_nets, renamed)
    print(f"patch_netlist: {len(renamed)} unnamed registers paired with the base, netlist simulated again")

# ====================================================================
# Changed registers
# ====================================================================

def registers(instances, renamed=None):
    renamed = renamed or {}
    found = {}
    for inst_name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is not None and cell["sequential"] and "D" in pins:
            key = renamed.get(inst_name, register_key(inst_name))
            if key in found:
                fail(f"two registers share the name {key}")
            found[key] = (inst_name, pins["D"])
    return found


base_registers = registers(base_instances)
synth_registers = registers(synth_instances, renamed)
missing = sorted(set(synth_registers) - set(base_registers))
if missing:
    fail(f"{len(missing)} registers of the new netlist are not in the base, first {missing[0]}")

changed = []
for key in sorted(synth_registers):
    synth_word = synth_values.get(synth_registers[key][1])
    base_word = base_values.get(base_registers[key][1])
    if synth_word is None or base_word is None:
        fail(f"register {key} has an input that was not simulated")
    if synth_word != base_word:
        changed.append(key)
print(f"patch_netlist: {len(changed)} of {len(synth_registers)} registers change")
if not changed:
    fail("no register changes")

# ====================================================================
# Patch
# ====================================================================

# A net of the new netlist costs nothing where the base has a net of the
# same function, and one inverter where the base has its complement.
# Otherwise its driving gate is copied. Among equal base nets the one
# driven nearest the changed registers is taken.
base_source = {net: base_location[driver[0]] for net, driver in base_drivers.items()}
for bterm in block.getBTerms():
    if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
        box = bterm.getBBox()
        base_source[bterm.getNet().getName()] = ((box.xMin() + box.xMax()) / 2 / dbu,
                                                 (box.yMin() + box.yMax()) / 2 / dbu)
base_index = {}
for net, word in base_values.items():
    if net in base_source:
        base_index.setdefault(word, []).append(net)

synth_driver_of = {}
for inst_name, (master, pins) in synth_instances.items():
    cell = cells.get(master)
    if cell is None or cell["sequential"]:
        continue
    for output in functions[master]:
        if output in pins:
            synth_driver_of[pins[output]] = inst_name


def nearest(candidates, centre):
    def distance(net):
        x, y = base_source[net]
        return abs(x - centre[0]) + abs(y - centre[1])
    return min(candidates, key=lambda net: (distance(net), net))


costs = {}


def cost(net):
    if net in costs:
        return costs[net]
    word = synth_values[net]
    if word in base_index:
        costs[net] = 0
    elif (~word & mask) in base_index:
        costs[net] = 1
    elif net in synth_driver_of:
        master, pins = synth_instances[synth_driver_of[net]]
        costs[net] = 1 + sum(cost(pins[pin_name]) for pin_name in cells[master]["inputs"] if pin_name in pins)
    else:
        fail(f"net {net} of the new netlist has no driver and no equal in the base")
    return costs[net]


new_cells = []
realized = {}


def realize(net, centre, lane):
    if net in realized:
        return realized[net]
    word = synth_values[net]
    if word in base_index:
        result = {"base": nearest(base_index[word], centre)}
    elif (~word & mask) in base_index and cost(net) == 1:
        source_net = nearest(base_index[~word & mask], centre)
        output = f"eco_lane{lane}_net{len(new_cells)}"
        new_cells.append({"name": f"eco_lane{lane}_cell{len(new_cells)}", "master": "sg13g2_inv_1",
                          "pins": {"A": {"base": source_net}, "Y": {"new": output}}, "lane": lane})
        result = {"new": output}
    else:
        master, pins = synth_instances[synth_driver_of[net]]
        connections = {}
        for pin_name in cells[master]["inputs"]:
            if pin_name in pins:
                connections[pin_name] = realize(pins[pin_name], centre, lane)
        output_pin = [pin_name for pin_name in functions[master] if pins.get(pin_name) == net][0]
        output = f"eco_lane{lane}_net{len(new_cells)}"
        connections[output_pin] = {"new": output}
        new_cells.append({"name": f"eco_lane{lane}_cell{len(new_cells)}", "master": master,
                          "pins": connections, "lane": lane})
        result = {"new": output}
    realized[net] = result
    return result


regions = {}
for blockage in block.getBlockages():
    role = odb.dbStringProperty_find(blockage, "bbf_role")
    if role is not None and role.getValue().startswith("eco "):
        box = blockage.getBBox()
        regions[int(role.getValue().split()[1])] = [box.xMin() / dbu, box.yMin() / dbu,
                                                    box.xMax() / dbu, box.yMax() / dbu]
if sorted(regions) != [0, 1, 2]:
    fail(f"ECO regions found for lanes {sorted(regions)}, expected 0 to 2")

# A register whose new input differs from its old one only where some base
# net is 1 takes a single gate in front of its old input: an AND or OR
# where the new value is constant there, or else a mux from a base net of
# the new value. The select is one net for the whole lane, the narrowest
# that covers the change of every changed register of the lane.
base_words = [word for word in base_index if word not in (0, mask)]


def old_input(key):
    return base_instances[base_registers[key][0]][1]["D"]


def lane_selects(keys):
    differ = 0
    for key in keys:
        differ |= base_values[old_input(key)] ^ synth_values[synth_registers[key][1]]
    selects = [word for word in base_words if differ & ~word & mask == 0]
    return sorted(selects, key=lambda word: bin(word).count("1"))


def select_patch(key, selects, centre, lane):
    old_net = old_input(key)
    new_word = synth_values[synth_registers[key][1]]
    output = f"eco_lane{lane}_net{len(new_cells)}"
    for select_word in selects:
        select_net = nearest(base_index[select_word], centre)
        if new_word & select_word == 0:
            cell = {"master": "sg13g2_nor2b_1",
                    "pins": {"A": {"base": select_net}, "B_N": {"base": old_net}, "Y": {"new": output}}}
        elif ~new_word & select_word & mask == 0:
            cell = {"master": "sg13g2_or2_1",
                    "pins": {"A": {"base": select_net}, "B": {"base": old_net}, "X": {"new": output}}}
        else:
            values = [net for word in base_index if (word ^ new_word) & select_word == 0
                      for net in base_index[word]]
            if not values:
                continue
            cell = {"master": "sg13g2_mux2_1",
                    "pins": {"S": {"base": select_net}, "A0": {"base": old_net},
                             "A1": {"base": nearest(values, centre)}, "X": {"new": output}}}
        cell.update({"name": f"eco_lane{lane}_cell{len(new_cells)}", "lane": lane})
        return cell
    return None


lanes = {}
for key in changed:
    match = re.match(r"u_lane(\d)\.", key)
    if match is None:
        fail(f"changed register {key} lies outside the lanes")
    lanes.setdefault(int(match.group(1)), []).append(key)
selects = {lane: lane_selects(keys) for lane, keys in lanes.items()}

rewired = []
for key in changed:
    lane = int(re.match(r"u_lane(\d)\.", key).group(1))
    box = regions[lane]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    option = select_patch(key, selects[lane], centre, lane)
    if option is not None and cost(synth_registers[key][1]) > 0:
        new_cells.append(option)
        output_pin = [pin_name for pin_name, net in option["pins"].items() if "new" in net][0]
        source_net = option["pins"][output_pin]
    else:
        source_net = realize(synth_registers[key][1], centre, lane)
    rewired.append({"instance": base_registers[key][0], "pin": "D", "net": source_net, "lane": lane})

# ====================================================================
# Dead logic
# ====================================================================

# Gates that only fed the old next state are removed with their nets
loads = {}
for inst_name, (master, pins) in base_instances.items():
    cell = cells.get(master)
    for pin_name, net in pins.items():
        if cell is None or pin_name in cell["inputs"] or master.startswith("RM_"):
            if base_drivers.get(net, (None,))[0] != inst_name:
                loads.setdefault(net, set()).add((inst_name, pin_name))
port_loads = {bterm.getNet().getName() for bterm in block.getBTerms()
              if bterm.getIoType() != "INPUT" and bterm.getNet() is not None}
for entry in rewired:
    old_net = base_instances[entry["instance"]][1]["D"]
    loads[old_net].discard((entry["instance"], "D"))
for cell in new_cells:
    for pin_name, source_net in cell["pins"].items():
        if "base" in source_net:
            loads.setdefault(source_net["base"], set()).add((cell["name"], pin_name))
for entry in rewired:
    if "base" in entry["net"]:
        loads.setdefault(entry["net"]["base"], set()).add((entry["instance"], "D"))

removed = []
candidates = [base_instances[entry["instance"]][1]["D"] for entry in rewired]
while candidates:
    net = candidates.pop()
    if loads.get(net) or net in port_loads or net not in base_drivers:
        continue
    inst_name = base_drivers[net][0]
    master, pins = base_instances[inst_name]
    cell = cells.get(master)
    if cell is None or cell["sequential"] or inst_name in removed:
        continue
    outputs = [pins[pin_name] for pin_name in cell["outputs"] if pin_name in pins]
    if any(loads.get(output) or output in port_loads for output in outputs):
        continue
    removed.append(inst_name)
    for pin_name in cell["inputs"]:
        if pin_name in pins:
            loads[pins[pin_name]].discard((inst_name, pin_name))
            candidates.append(pins[pin_name])

# ====================================================================
# Report
# ====================================================================

by_lane = {lane: sum(1 for cell in new_cells if cell["lane"] == lane) for lane in range(3)}
print(f"patch_netlist: {len(new_cells)} cells to add ({', '.join(f'lane {lane} {count}' for lane, count in by_lane.items())}), "
      f"{len(rewired)} register inputs rewired, {len(removed)} dead cells to remove")
with open(patch_path, "w") as handle:
    json.dump({"changed": changed, "cells": new_cells, "rewired": rewired, "removed": sorted(removed),
               "regions": regions}, handle, indent=1)
