# ====================================================================
# check_floorplan.py : floorplan and scan targets of a placed bbf
# ====================================================================

import os
import re
import subprocess
import sys

import odb

# ====================================================================
# Targets
# ====================================================================

utilization       = 52.0      # percent, starting, at RTL freeze
utilization_slack = 0.5       # percentage points either way
freeze_cell_area  = 663160.0  # um2, scan netlist at RTL freeze
aspect            = 1.5
aspect_slack      = 0.001
eco_density_limit = 60.0      # percent, measured on the placed cells
core_chains       = 9
chain_spread      = 0.02      # longest core chain over shortest, less one
signal_layers     = ("Metal2", "Metal5")
first_stage       = re.compile(r"(^|[./])first_q\b")

passed = []
failed = []


def check(name, ok, detail=""):
    (passed if ok else failed).append(name)
    print(f"{'PASS' if ok else 'FAIL'}  {name:<34} {detail}")


def skip(names, reason):
    for name in names:
        check(name, False, f"not judged, {reason}")


def finish():
    print(f"floorplan: {len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed or not passed else 0)


if len(sys.argv) != 3:
    print("usage: check_floorplan.py PLACED_DB SETTINGS_TCL")
    check("arguments", False, " ".join(sys.argv[1:]))
    finish()

db_path, settings_path = sys.argv[1:3]
for path in (db_path, settings_path):
    if not os.path.isfile(path):
        check("input", False, f"{path} is missing")
        finish()

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    check("input", False, f"{db_path} holds no block")
    finish()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


die = rect(block.getDieArea())
core = rect(block.getCoreArea())

# ====================================================================
# Outline and utilization
# ====================================================================

die_width, die_height = um(die[2] - die[0]), um(die[3] - die[1])
check("outline 3:2", abs(die_width / die_height - aspect) <= aspect_slack,
      f"die {die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.4f}")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(overlap(rect(inst.getBBox()), core) for inst in macros)
core_area = (core[2] - core[0]) * (core[3] - core[1])
start_area = odb.dbDoubleProperty_find(block, "bbf_start_cell_area")
if start_area is None:
    check("starting utilization", False, "no starting cell area recorded by the floorplan")
else:
    # The outline was sized at freeze and is locked, so the target holds
    # for the frozen netlist. Later RTL changes show in the line after.
    frozen = 100 * (freeze_cell_area * dbu * dbu + macro_area) / core_area
    check("starting utilization", abs(frozen - utilization) <= utilization_slack,
          f"{frozen:.2f}% of the core at freeze, target {utilization:.0f} +- {utilization_slack}")
    start = 100 * (start_area.getValue() * dbu * dbu + macro_area) / core_area
    print(f"      {'starting utilization now':<34} {start:.2f}%, "
          f"{start_area.getValue():,.0f} um2 of cells")

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
print(f"      {'utilization now':<34} {100 * (cell_area + macro_area) / core_area:.2f}%")

# ====================================================================
# Macros and lane bands
# ====================================================================

sram_pattern = re.compile(r"u_lane(\d).*u_sram(\d)")
srams = {}
for inst in macros:
    match = sram_pattern.search(inst.getName())
    if match:
        srams[(int(match.group(1)), int(match.group(2)))] = inst
expected = {(lane, sram) for lane in range(3) for sram in range(3)}
check("nine SRAMs by name", set(srams) == expected and len(macros) == 9,
      f"{len(srams)} named, {len(macros)} macros")

if set(srams) == expected:
    wrong = []
    for (lane, sram), inst in sorted(srams.items()):
        bottom = inst.getBBox().yMin()
        pins = [iterm for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        if inst.getOrient() != "R0" or any(iterm.getBBox().yMin() != bottom for iterm in pins):
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
    check("SRAM pins face south (R0)", not wrong, ", ".join(wrong) or "all nine")

    rows_ok = all(srams[(lane, 0)].getLocation()[1] == srams[(lane, sram)].getLocation()[1]
                  for lane in range(3) for sram in range(3))
    order_ok = all(srams[(lane, 0)].getLocation()[1] > srams[(lane + 1, 0)].getLocation()[1]
                   for lane in range(2))
    columns_ok = all(srams[(lane, sram)].getBBox().xMax() < srams[(lane, sram + 1)].getBBox().xMin()
                     for lane in range(3) for sram in range(2))
    check("lane rows, lane 0 at the top", rows_ok and order_ok and columns_ok,
          "SRAM 0 to 2 west to east in each row")

    channels = [um(srams[(0, sram + 1)].getBBox().xMin() - srams[(0, sram)].getBBox().xMax())
                for sram in range(2)]
    check("two channels a row", min(channels) > 0, " and ".join(f"{c:.2f}" for c in channels) + " um")

    site = block.getRows()[0].getSite() if block.getRows() else None
    grid_ok = site is not None and all(
        (inst.getLocation()[0] - core[0]) % site.getWidth() == 0
        and (inst.getLocation()[1] - core[1]) % site.getHeight() == 0
        and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        for inst in macros)
    check("SRAMs on the site grid, fixed", grid_ok)
else:
    skip(["SRAM pins face south (R0)", "lane rows, lane 0 at the top", "two channels a row",
          "SRAMs on the site grid, fixed"], "the SRAMs are not all found")

band_box = {}
for name in ("band_sequencer", "band_lane0", "band_lane1", "band_lane2"):
    value = odb.dbStringProperty_find(block, name)
    if value is not None:
        band_box[name] = tuple(int(word) for word in value.getValue().split())
check("band records", len(band_box) == 4, ", ".join(sorted(band_box)) or "none")

if len(band_box) == 4 and set(srams) == expected:
    under = all(band_box[f"band_lane{lane}"][3] <= srams[(lane, 0)].getBBox().yMin()
                and band_box[f"band_lane{lane}"][3] > srams[(lane, 0)].getBBox().yMin() - 10 * dbu
                for lane in range(3))
    top = band_box["band_sequencer"][1] >= srams[(0, 0)].getBBox().yMax()
    check("lane bands under their SRAMs", under and top, "sequencer band on the north edge")

    strays = 0
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().isBlock() or "." not in inst.getName():
            continue
        match = re.match(r"u_lane(\d)[./]", inst.getName())
        box = band_box[f"band_lane{match.group(1)}" if match else "band_sequencer"]
        cell = rect(inst.getBBox())
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            strays += 1
    check("named cells inside their bands", strays == 0, f"{strays} outside")
else:
    skip(["lane bands under their SRAMs", "named cells inside their bands"],
         "bands or SRAMs missing")

# ====================================================================
# Keep-outs, strips and ECO regions
# ====================================================================

roles = {}
for blockage in block.getBlockages():
    role = odb.dbStringProperty_find(blockage, "bbf_role")
    if role is not None:
        kind = role.getValue().split()[0]
        roles.setdefault(kind, []).append((role.getValue(), blockage))

check("SRAM halos", len(roles.get("halo", [])) == 9, f"{len(roles.get('halo', []))} of 9")
strips = roles.get("strip", [])
check("pin-edge strips", len(strips) == 9 and all(0 < b.getMaxDensity() < 100 for _, b in strips),
      f"{len(strips)} of 9, partial")

placed = [(rect(inst.getBBox()), inst.getName()) for inst in block.getInsts()
          if inst.isPlaced() and not inst.getMaster().isBlock()]


def density(box):
    return 100 * sum(overlap(cell, box) for cell, _ in placed) / overlap(box, box)


eco = sorted(roles.get("eco", []), key=lambda item: item[0])
eco_ok = len(eco) == 3 and set(srams) == expected
figures = []
for role, blockage in eco:
    lane = int(role.split()[1])
    box = rect(blockage.getBBox())
    sram = rect(srams[(lane, 2)].getBBox()) if set(srams) == expected else box
    beside = sram[0] <= box[0] and box[2] <= sram[2] and box[3] <= sram[1]
    local = density(box) if placed else 0.0
    eco_ok = eco_ok and beside and blockage.getMaxDensity() <= eco_density_limit
    eco_ok = eco_ok and local <= eco_density_limit
    figures.append(f"lane {lane} {local:.1f}%")
check("ECO regions at most 60%", eco_ok and bool(placed),
      ", ".join(figures) or "none" if placed else "no placed cells")

# ====================================================================
# SRAM supplies
# ====================================================================

# Every Metal4 bar of each SRAM supply pin must meet a via of the grid.
via_boxes = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            via = (box.getTechVia() or box.getBlockVia()) if box.isVia() else None
            if via is not None and via.getBottomLayer().getName() == "Metal4":
                via_boxes.append((rect(box), net))

unfed = []
for inst in srams.values():
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = [rect(box) for layer, box in iterm.getGeometries() if layer.getName() == "Metal4"]
        if not shapes or not all(any(net == iterm.getNet() and overlap(shape, via)
                                     for via, net in via_boxes) for shape in shapes):
            unfed.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check("SRAM supply pins on the grid", not unfed and len(srams) == 9,
      f"{len(unfed)} unfed, first {unfed[0]}" if unfed else f"{3 * len(srams)} pins")

# ====================================================================
# Pins
# ====================================================================

sides = [
    ("west",  r"sample_[0-2]\[\d+\]|sample_fiducial"),
    ("east",  r"kick_[0-2]\[\d+\]"),
    ("north", r"(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp"
              r"|hresetn|hclk|clk|rst_n|event_bucket|event_valid)(\[\d+\])?"),
    ("south", r"(scan_en|test_mode|scan_in|scan_out)(\[\d+\])?"),
]
tech = db.getTech()
vertical = [layer.getName() for layer in tech.getLayers()
            if layer.getType() == "ROUTING" and layer.getDirection() == "VERTICAL"]
signal_names = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
allowed = signal_names[signal_names.index(signal_layers[0]):signal_names.index(signal_layers[1]) + 1]


def side_of(box):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return "inside"


misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    want = next((side for side, pattern in sides if re.fullmatch(pattern, name)), None)
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if want is None or len(boxes) != 1:
        misplaced.append(f"{name} ({len(boxes)} pins)")
        continue
    box = rect(boxes[0])
    layer = boxes[0].getTechLayer().getName()
    side = side_of(box)
    centre_x = (box[0] + box[2]) / 2 - die[0]
    centre_y = (box[1] + box[3]) / 2
    width = die[2] - die[0]
    good = side == want and layer in allowed
    good = good and (layer in vertical) == (side in ("north", "south"))
    if re.match(r"(sample|kick)_(\d)", name):
        lane = re.match(r"(sample|kick)_(\d)", name).group(2)
        band = band_box.get(f"band_lane{lane}")
        good = good and band is not None and band[1] <= centre_y <= band[3]
    elif re.fullmatch(r"clk|rst_n", name):
        good = good and abs(centre_x - width / 2) <= 0.05 * width
    elif re.match(r"event_", name):
        good = good and centre_x > width / 2
    elif side == "north":
        good = good and centre_x < width / 2
    if not good:
        misplaced.append(f"{name} {side} {layer}")
check("pin sides and layers", not misplaced,
      f"{len(misplaced)} wrong, first {misplaced[0]}" if misplaced else "every port")

# ====================================================================
# Scan chains
# ====================================================================

def single_input(inst):
    inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
    outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
    return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None


def source_port(iterm):
    """Follow a pin back through buffers and clock gates to a port."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if len(drivers) != 1:
            return None
        gate_clock = drivers[0].getInst().findITerm("GCLK") is not None
        iterm = drivers[0].getInst().findITerm("CLK") if gate_clock else single_input(drivers[0].getInst())
        if iterm is None:
            return None
    return None


def reach(net):
    """Scan inputs and ports fed by a net, through buffers and delay cells."""
    pins, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports += list(net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                pins.append(iterm)
            elif single_input(inst) is not None and "inv" not in inst.getMaster().getName():
                output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
                if output.getNet() is not None:
                    nets.append(output.getNet())
    return pins, ports


flops = [inst for inst in block.getInsts()
         if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None]
check("scan flip-flops on scan_en", bool(flops) and all(
    source_port(flop.findITerm("SCE")) == "scan_en" for flop in flops), f"{len(flops)} flip-flops")

chains = []
trouble = []
for number in range(core_chains + 1):
    scan_in = block.findBTerm(f"scan_in[{number}]")
    scan_out = block.findBTerm(f"scan_out[{number}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        trouble.append(f"chain {number} has no ports")
        continue
    chain = []
    pins, ports = reach(scan_in.getNet())
    while scan_out not in ports:
        if len(pins) != 1 or pins[0].getInst() in chain or len(chain) > len(flops):
            trouble.append(f"chain {number} breaks after {len(chain)} flip-flops")
            chain = None
            break
        chain.append(pins[0].getInst())
        output = chain[-1].findITerm("Q").getNet()
        if output is None:
            trouble.append(f"chain {number} stops at {chain[-1].getName()}")
            chain = None
            break
        pins, ports = reach(output)
    if chain is not None:
        chains.append((number, chain))

check("ten chains stitched", not trouble and len(chains) == core_chains + 1,
      trouble[0] if trouble else "scan_in to scan_out")

if chains:
    members = [flop for _, chain in chains for flop in chain]
    check("every flip-flop in one chain", len(members) == len(set(members)) == len(flops),
          f"{len(set(members))} of {len(flops)}")

    mixed = []
    for number, chain in chains:
        want = "hclk" if number == core_chains else "clk"
        if any(source_port(flop.findITerm("CLK")) != want for flop in chain):
            mixed.append(str(number))
    check("chains keep to one domain", not mixed,
          f"chains {', '.join(mixed)}" if mixed else "0 to 8 clk, 9 hclk")

    endings = [f"{number}: {chain[-1].getName()}" for number, chain in chains
               if not chain or first_stage.search(chain[-1].getName())]
    check("no chain ends on a first stage", not endings, endings[0] if endings else "")

    lengths = [len(chain) for number, chain in chains if number < core_chains]
    check("core chains balanced", len(lengths) == core_chains
          and max(lengths) <= min(lengths) * (1 + chain_spread),
          " ".join(str(len(chain)) for _, chain in chains))
else:
    skip(["every flip-flop in one chain", "chains keep to one domain",
          "no chain ends on a first stage", "core chains balanced"], "no chain traced")

# ====================================================================
# Layers
# ====================================================================

tcl = (f"source {{{os.path.abspath(settings_path)}}}\n"
       "puts [split $route_layers -]\n")
try:
    result = subprocess.run(["tclsh"], input=tcl, capture_output=True, text=True, timeout=60)
    settings = result.stdout.split() if result.returncode == 0 else []
    detail = " to ".join(settings) if settings else result.stderr.strip().splitlines()[-1]
except (OSError, subprocess.TimeoutExpired) as error:
    settings, detail = [], str(error)
check("signal layers in the settings", tuple(settings) == signal_layers, detail)

top_metal = [layer for layer in signal_names if layer.startswith("TopMetal2")]
on_top = 0
for net in block.getNets():
    for swire in net.getSWires():
        on_top += sum(1 for box in swire.getWires()
                      if not box.isVia() and box.getTechLayer().getName() in top_metal)
for bterm in block.getBTerms():
    on_top += sum(1 for bpin in bterm.getBPins() for box in bpin.getBoxes()
                  if box.getTechLayer().getName() in top_metal)
check("TopMetal2 left empty", on_top == 0, f"{on_top} shapes")

finish()
