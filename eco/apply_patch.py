# ====================================================================
# apply_patch.py : functional ECO on the routed base database
# ====================================================================

import json
import os
import sys

import odb
from openroad import Design, Tech

base_path, patch_path, target_path = sys.argv[1:4]
spef_prefix = sys.argv[4]
reports = os.environ["REPORTS"]
flow_scripts = os.path.abspath("flow/scripts")

tech = Tech()
design = Design(tech)
design.readDb(base_path)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"apply_patch: {message}")
    sys.exit(1)


# A Tcl error stops the ECO, since OpenROAD's Python would only print it
def tcl(command):
    code = design.evalTclString("catch {%s} ::eco_result" % command)
    result = design.evalTclString("set ::eco_result")
    if code.strip() != "0":
        fail(f"{command.strip().splitlines()[0]}: {result}")
    return result


tcl(f"source {flow_scripts}/load.tcl")
tcl(f"source {flow_scripts}/report.tcl")
tcl("set ::clock_tree_built 1")
tcl("read_sdc $::env(SDC_FUNC)")
tcl("unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]")

with open(patch_path) as handle:
    patch = json.load(handle)

# ====================================================================
# Parasitics of the base
# ====================================================================

# Every net gets the placement estimate first, so that the nets that the
# patch changes are estimated again, and the extracted values of the
# signed-off database replace it on the rest
tcl("estimate_parasitics -placement")
tcl(f"dict for {{corner scale}} $rc_scale {{ read_spef -corner $corner {spef_prefix}_$corner.spef }}")
tcl("report_stage 7_1_before")

# ====================================================================
# Netlist patch
# ====================================================================

tcl("set_routing_layers -signal $route_layers")
tcl("dict for {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
tcl("global_route -start_incremental")


def find_net(reference):
    if "base" in reference:
        net = block.findNet(reference["base"])
        if net is None:
            fail(f"base net {reference['base']} not found")
        return net
    net = block.findNet(reference["new"])
    if net is None:
        net = odb.dbNet_create(block, reference["new"])
    return net


touched = set()
added = []
for cell in patch["cells"]:
    master = db.findMaster(cell["master"])
    if master is None:
        fail(f"no master {cell['master']}")
    inst = odb.dbInst_create(block, master, cell["name"])
    if inst is None:
        fail(f"instance {cell['name']} exists already")
    for pin_name, reference in cell["pins"].items():
        net = find_net(reference)
        inst.findITerm(pin_name).connect(net)
        touched.add(net.getName())
    added.append((inst, cell["lane"]))

for entry in patch["rewired"]:
    inst = block.findInst(entry["instance"])
    if inst is None:
        fail(f"register {entry['instance']} not found")
    iterm = inst.findITerm(entry["pin"])
    touched.add(iterm.getNet().getName())
    iterm.disconnect()
    net = find_net(entry["net"])
    iterm.connect(net)
    touched.add(net.getName())

for name in patch["removed"]:
    inst = block.findInst(name)
    if inst is None:
        fail(f"dead cell {name} not found")
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            touched.add(iterm.getNet().getName())
    odb.dbInst_destroy(inst)

print(f"apply_patch: {len(added)} cells added, {len(patch['rewired'])} register inputs rewired, "
      f"{len(patch['removed'])} dead cells removed")

# ====================================================================
# Placement in the ECO regions
# ====================================================================

fill_masters = set(tcl("join $fill_cells").split())
regions = {int(lane): box for lane, box in patch["regions"].items()}


def inside(box, region):
    return (box.xMin() >= region[0] * dbu and box.xMax() <= region[2] * dbu
            and box.yMin() >= region[1] * dbu and box.yMax() <= region[3] * dbu)


# Filler in the regions gives way; the refill at the end puts it back
# under the same names where its place stays free
cleared = 0
for inst in list(block.getInsts()):
    if inst.getMaster().getName() in fill_masters:
        box = inst.getBBox()
        if any(inside(box, region) for region in regions.values()):
            odb.dbInst_destroy(inst)
            cleared += 1

# Each new cell starts at the mean of its connections, held inside its
# lane's region, and legalization moves it to the nearest free site
def clip(inst, region, x, y):
    x = min(max(x, region[0] * dbu), region[2] * dbu - inst.getMaster().getWidth())
    y = min(max(y, region[1] * dbu), region[3] * dbu - inst.getMaster().getHeight())
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


for inst, lane in added:
    region = regions[lane]
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.getInst().isPlaced():
                points.append(centre(other.getInst()))
    if points:
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
    else:
        x = (region[0] + region[2]) / 2 * dbu
        y = (region[1] + region[3]) / 2 * dbu
    clip(inst, region, x, y)

# The select of each lane gains 14 loads, over Liberty's fanout of 8, so
# the new loads hang on buffers of their own, at most 7 to a buffer
fanout_limit = int(tcl("set repair_fanout"))
buffer_master = db.findMaster("sg13g2_buf_4")
buffers = []
for lane in sorted(regions):
    region = regions[lane]
    loads = {}
    for inst, cell_lane in added:
        if cell_lane != lane:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None:
                loads.setdefault(net.getName(), []).append(iterm)
    for net_name, iterms in sorted(loads.items()):
        net = block.findNet(net_name)
        sinks = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        if sinks <= fanout_limit:
            continue
        iterms.sort(key=lambda iterm: centre(iterm.getInst()))
        count = -(-len(iterms) // (fanout_limit - 1))
        size = -(-len(iterms) // count)
        for index in range(count):
            group = iterms[index * size:(index + 1) * size]
            name = f"eco_lane{lane}_buffer{len(buffers)}"
            buffer = odb.dbInst_create(block, buffer_master, name)
            output = odb.dbNet_create(block, f"{name}_net")
            buffer.findITerm("A").connect(net)
            buffer.findITerm("X").connect(output)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(output)
            points = [centre(iterm.getInst()) for iterm in group]
            clip(buffer, region, sum(point[0] for point in points) / len(points),
                 sum(point[1] for point in points) / len(points))
            touched.update([net.getName(), output.getName()])
            buffers.append(buffer)
print(f"apply_patch: {len(buffers)} select buffers added")

# A new gate that an SRAM output drives, or a new net into an SRAM
# input, gets its diode as in the base flow. Fill around each diode's
# target gives way to it.
tcl(f"source {flow_scripts}/macro_diodes.tcl")
diodes = [block.findInst(name) for name in tcl("macro_diodes").split()]
reach = 10 * dbu
for diode in diodes:
    x, y = diode.getLocation()
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() in fill_masters:
            box = inst.getBBox()
            if abs(box.xMin() - x) <= reach and abs(box.yMin() - y) <= reach:
                odb.dbInst_destroy(inst)
                cleared += 1
print(f"apply_patch: {len(diodes)} diodes added beside SRAM pins and the gates that SRAMs drive")

# Only the new cells move in legalization
new_cells = [inst for inst, lane in added] + buffers + diodes
new_names = {inst.getName() for inst in new_cells}
for inst in block.getInsts():
    if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in block.getInsts():
    if inst.getPlacementStatus() == "LOCKED":
        inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")

changed = new_cells
outside = [inst.getName() for inst in changed
           if not any(inside(inst.getBBox(), region) for region in regions.values())]
print(f"apply_patch: {len(changed)} cells placed, {cleared} fill cells cleared, "
      f"{len(outside)} placed outside the ECO regions")
for name in outside:
    print(f"apply_patch: outside the ECO regions: {name}")
# The new nets have no extracted values, so this report takes the
# placement estimate on every net
tcl("estimate_parasitics -placement")
tcl(f"report_check_types -max_slew -max_capacitance -max_fanout -violators > {reports}/7_1_patch_electrical.txt")

# ====================================================================
# Incremental route
# ====================================================================

for inst in changed:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
            touched.add(net.getName())
rerouted = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    rerouted += 1
print(f"apply_patch: {rerouted} nets to route again")
tcl("global_route -end_incremental")

# Antenna diodes need free sites anywhere along a rerouted net, so all
# fill gives way here and is placed again at the end. The refill names
# each filler by its row and site, so fill that keeps its place keeps
# its name.
tcl("remove_fillers")
tcl(f"detailed_route -output_drc {reports}/7_1_patch_drc.rpt -verbose 1")
tcl(f"source {flow_scripts}/antenna_repair.tcl")
tcl(f"antenna_repair_rounds {reports}/7_1_patch_drc.rpt")
violations = int(tcl("drt::detailed_route_num_drvs"))
antenna_nets = int(tcl(f"check_antennas -report_file {reports}/7_1_patch_antennas.txt"))
print(f"apply_patch: {violations} routing violations, {antenna_nets} antenna nets")
if tcl("design_is_routed -verbose") != "1":
    fail("nets are left unrouted")

# ====================================================================
# Fill and views
# ====================================================================

tcl("filler_placement $fill_cells")
tcl("check_placement -verbose")
tcl("global_connect")
tcl("report_design_area")

stem = os.path.splitext(target_path)[0]
tcl(f"write_db {target_path}")
tcl(f"write_def {stem}.def")
tcl(f"write_verilog -remove_cells $fill_cells {stem}.v")
