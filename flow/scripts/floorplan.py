# ====================================================================
# floorplan.py : outline, macros, bands, keep-outs and pins of bbf
# ====================================================================

import math
import re
import sys

import odb
from openroad import Design, Tech

source_path, target_path = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(source_path)
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_down(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def snap_up(value, origin, pitch):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


def snap_near(value, origin, pitch):
    return origin + round((value - origin) / pitch) * pitch


def pin_span(master, pattern):
    xs = [um(mpin.getBBox().xMin()) for mterm in master.getMTerms()
          if re.fullmatch(pattern, mterm.getName())
          for mpin in mterm.getMPins()]
    return min(xs), max(xs)


# ====================================================================
# Targets
# ====================================================================

utilization   = 0.52
aspect        = 1.5       # die width over height
inset_x       = 10.08     # 21 sites
inset_y       = 11.34     # 3 rows, as the row grid counts from the die
macro_halo    = 10.08     # keep-out beside and above each SRAM
pin_keepout   = 1         # rows kept empty under an SRAM's pin edge
strip_rows    = 6         # rows under the pin edge for interface cells
strip_density = 30.0      # percent, partial blockage of the strip
eco_rows      = 16        # rows of the ECO region under SRAM 2
eco_density   = 60.0      # percent, partial blockage of the ECO region
pin_pitch_ew  = 6         # Metal3 tracks between west and east pins
pin_pitch_ns  = 6         # Metal4 tracks between north and south pins
pin_length    = 1.0

site = next((site for library in db.getLibs() for site in library.getSites()
             if site.getName() == "CoreSite"), None)
if site is None:
    fail("no CoreSite in the libraries")
site_width = um(site.getWidth())
row_height = um(site.getHeight())

# ====================================================================
# Macros and bands of the netlist
# ====================================================================

lane_pattern = re.compile(r"^u_lane(\d)[./]")
sram_pattern = re.compile(r"u_lane(\d).*u_sram(\d)")
band_names = ("sequencer", 0, 1, 2)

macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = sram_pattern.search(inst.getName())
        if match is None:
            fail(f"macro {inst.getName()} is not named by lane and SRAM")
        macros[(int(match.group(1)), int(match.group(2)))] = inst
if set(macros) != {(lane, sram) for lane in range(3) for sram in range(3)}:
    fail(f"expected nine SRAMs, found {sorted(macros)}")

sram_master = macros[(0, 0)].getMaster()
sram_width = um(sram_master.getWidth())
sram_height = um(sram_master.getHeight())
macro_area = 9 * sram_width * sram_height


def band_of(name):
    match = lane_pattern.match(name)
    return int(match.group(1)) if match else "sequencer"


def spread(bands, frontier, fanout_limit):
    expanded = set()
    while frontier:
        following = []
        for inst in frontier:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() != "SIGNAL" or net.getId() in expanded:
                    continue
                if fanout_limit and net.getITermCount() > fanout_limit:
                    continue
                expanded.add(net.getId())
                for neighbour in net.getITerms():
                    other = neighbour.getInst()
                    if other.getId() not in bands and not other.getMaster().isBlock():
                        bands[other.getId()] = bands[inst.getId()]
                        following.append(other)
        frontier = following


def claim_fan_in(bands, frontier):
    while frontier:
        following = []
        for inst in frontier:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
                    continue
                for driver in net.getITerms():
                    other = driver.getInst()
                    if (driver.isOutputSignal() and other.getId() not in bands
                            and not other.getMaster().isBlock()):
                        bands[other.getId()] = bands[inst.getId()]
                        following.append(other)
        frontier = following


# Synthesis keeps the names of registers, clock gates and macros only.
# Each unnamed cell joins the band of the nearest named instance that it
# feeds, found breadth first backwards from the registers, so that logic
# between a configuration register and a lane sits with the lane that
# reads it. Cells that feed no register, such as SRAM inputs, join the
# nearest named instance over nets of small fanout, then over any net.
# Joined to the nearest instance either way, the clamp alarm's compare
# sat with the register bank and crossed the die twice (run r28).
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
named = [inst for inst in cells if "." in inst.getName() or "/" in inst.getName()]
bands = {inst.getId(): band_of(inst.getName()) for inst in named}
claim_fan_in(bands, named)
spread(bands, [inst for inst in cells if inst.getId() in bands], 32)
spread(bands, [inst for inst in cells if inst.getId() in bands], 0)

cell_area = 0.0
band_area = dict.fromkeys(band_names, 0.0)
for inst in cells:
    area = um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
    cell_area += area
    band_area[bands.get(inst.getId(), "sequencer")] += area

# ====================================================================
# Outline
# ====================================================================

# The outline was derived from the frozen RTL's scan netlist and is now
# held fixed. The derivation is still printed, so a change of cell area
# shows against the locked die.
locked_die = (2437.92, 1625.40)

# With core area A, insets mx and my and a 3:2 die, the core height h
# solves 1.5 h^2 + (3 my - 2 mx) h - A = 0.
core_area_target = (cell_area + macro_area) / utilization
linear = aspect * 2 * inset_y - 2 * inset_x
exact_height = (-linear + math.sqrt(linear**2 + 4 * aspect * core_area_target)) / (2 * aspect)


def core_for(rows):
    height = rows * row_height
    width = aspect * (height + 2 * inset_y) - 2 * inset_x
    return round(width / site_width) * site_width, height


# Of the two row counts around the exact height, the one nearer 52% wins.
rows = math.floor(exact_height / row_height)
derived_core = min(
    (core_for(count) for count in (rows, rows + 1)),
    key=lambda size: abs((cell_area + macro_area) / (size[0] * size[1]) - utilization))
derived_die = (derived_core[0] + 2 * inset_x, derived_core[1] + 2 * inset_y)

core_width = round((locked_die[0] - 2 * inset_x) / site_width) * site_width
core_height = round((locked_die[1] - 2 * inset_y) / row_height) * row_height
die_width = core_width + 2 * inset_x
die_height = core_height + 2 * inset_y
start_utilization = (cell_area + macro_area) / (core_width * core_height)

print(f"{'Outline':<34} {'Value':>16}")
print(f"{'standard cells, scan netlist':<34} {cell_area:>12.0f} um2")
print(f"{'macros, 9 of {:.2f} x {:.2f}'.format(sram_width, sram_height):<34}"
      f" {macro_area:>12.0f} um2")
print(f"{'core area for 52%':<34} {core_area_target:>12.0f} um2")
print(f"{'derived die':<34} {derived_die[0]:>8.2f} x {derived_die[1]:.2f} um")
print(f"{'locked die':<34} {die_width:>8.2f} x {die_height:.2f} um")
print(f"{'core':<34} {core_width:>8.2f} x {core_height:.2f} um")
print(f"{'die aspect':<34} {die_width / die_height:>16.4f}")
print(f"{'starting utilization':<34} {100 * start_utilization:>15.2f}%")

design.evalTclString(
    f"initialize_floorplan -site CoreSite"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{inset_x:.3f} {inset_y:.3f}"
    f" {inset_x + core_width:.3f} {inset_y + core_height:.3f}}}")

core = block.getCoreArea()
core_x0, core_y0 = um(core.xMin()), um(core.yMin())
core_x1, core_y1 = um(core.xMax()), um(core.yMax())

# ====================================================================
# Tracks
# ====================================================================

# Metal1 to Metal5 take the cells' grid, 0.48 um across and 0.42 um up,
# in place of the layer pitches, which miss the sites.
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(
        f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1")
design.evalTclString("make_tracks TopMetal2")

# ====================================================================
# Band heights
# ====================================================================

# The height left beside the SRAM rows, keep-outs and strips is shared
# between the sequencer band and the three lane bands in proportion to
# what each must hold. Global placement counts every blockage of the core
# against the free area of each band (GPL-0301), so each band needs the
# blockage area on top of its cells. Without it the sequencer band, the
# smallest, overflowed.
under_pins = (pin_keepout + strip_rows) * row_height
free_height = core_height - 3 * (sram_height + under_pins)
eco_span = pin_span(sram_master, r"B_DIN\[(1\d|2\d|3[01])\]")
blockage_area = (9 * (sram_width + 2 * macro_halo) * macro_halo
                 + 9 * sram_width * (strip_rows - pin_keepout) * row_height
                 + 3 * (eco_span[1] - eco_span[0]) * eco_rows * row_height)
band_need = {band: area + blockage_area for band, area in band_area.items()}
band_height = {band: free_height * need / sum(band_need.values()) for band, need in band_need.items()}
print(f"blockage area counted in each band {blockage_area:.0f} um2")
if min(band_height[lane] for lane in range(3)) < (eco_rows + 2) * row_height:
    fail("a lane band is too low for its ECO region")

print()
print(f"{'Band':<12} {'Cell area um2':>14} {'Height um':>10}")
for band in band_names:
    label = band if band == "sequencer" else f"lane {band}"
    print(f"{label:<12} {band_area[band]:>14.0f} {band_height[band]:>10.2f}")

# ====================================================================
# Macros
# ====================================================================

# Every pin of the SRAM lies on its lower edge, so R0 faces the pins
# south, onto the lane's logic under the row.
for mterm in sram_master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    if any(mpin.getBBox().yMin() != 0 for mpin in mterm.getMPins()):
        fail(f"SRAM pin {mterm.getName()} is not on the lower edge")

channel = (core_width - 3 * sram_width) / 2
column_x = [core_x0,
            snap_near(core_x0 + sram_width + channel, core_x0, site_width),
            snap_down(core_x1 - sram_width, core_x0, site_width)]

row_y = {}
top = core_y1 - band_height["sequencer"]
for lane in range(3):
    row_y[lane] = snap_down(top - sram_height, core_y0, row_height)
    top = row_y[lane] - under_pins - band_height[lane]

for (lane, sram), inst in sorted(macros.items()):
    inst.setOrient("R0")
    inst.setLocation(to_dbu(column_x[sram]), to_dbu(row_y[lane]))
    inst.setPlacementStatus("FIRM")

print()
print(f"{'SRAM':<40} {'x um':>9} {'y um':>9} {'Orient':>7}")
for (lane, sram), inst in sorted(macros.items()):
    print(f"{inst.getName():<40} {column_x[sram]:>9.2f} {row_y[lane]:>9.2f} {'R0':>7}")
print(f"channels {column_x[1] - column_x[0] - sram_width:.2f} and "
      f"{column_x[2] - column_x[1] - sram_width:.2f} um wide")

# ====================================================================
# Band regions
# ====================================================================

# Without bands, global placement pulls the gain table and coefficient
# registers between the lanes and pushes lane 0 above its SRAMs. Each
# band is a region that holds its cells in global placement. The
# channels and halos belong to no band. The regions are dropped after
# global placement and the bands kept as properties of the block.
band_box = {"sequencer": (snap_up(row_y[0] + sram_height + macro_halo, core_y0, row_height),
                          core_y1)}
for lane in range(3):
    bottom = core_y0 if lane == 2 else snap_up(
        row_y[lane + 1] + sram_height + macro_halo, core_y0, row_height)
    band_box[lane] = (bottom, row_y[lane] - pin_keepout * row_height)

groups = {}
for band, (bottom, top) in band_box.items():
    name = "band_sequencer" if band == "sequencer" else f"band_lane{band}"
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, to_dbu(core_x0), to_dbu(bottom), to_dbu(core_x1), to_dbu(top))
    groups[band] = odb.dbGroup_create(region, name)
    odb.dbStringProperty_create(block, name, f"{to_dbu(core_x0)} {to_dbu(bottom)} "
                                             f"{to_dbu(core_x1)} {to_dbu(top)}")

for inst in cells:
    groups[bands.get(inst.getId(), "sequencer")].addInst(inst)

# ====================================================================
# Keep-outs, strips and ECO regions
# ====================================================================

design.evalTclString(
    f"cut_rows -halo_width_x {macro_halo} -halo_width_y {pin_keepout * row_height}")


def add_blockage(role, x0, y0, x1, y1, density=None):
    blockage = odb.dbBlockage_create(block, to_dbu(x0), to_dbu(y0),
                                     to_dbu(x1), to_dbu(y1))
    if density is not None:
        blockage.setMaxDensity(density)
    odb.dbStringProperty_create(blockage, "bbf_role", role)


# Global placement counts every blockage of the core against the free
# area of each band (GPL-0301), so blockages are kept to the halos,
# strips and ECO regions.
for (lane, sram), inst in sorted(macros.items()):
    x0, y0 = column_x[sram], row_y[lane]
    add_blockage(f"halo {lane} {sram}", x0 - macro_halo, y0 + sram_height,
                 x0 + sram_width + macro_halo, y0 + sram_height + macro_halo)

# A partial blockage under each pin edge leaves most of the strip free
# after global placement, for the hold buffers of the SRAM inputs. The
# read and write registers, pulled hardest by the pins, take the rest.
strip_top = pin_keepout * row_height
strip_bottom = under_pins
for (lane, sram), inst in sorted(macros.items()):
    x0, y0 = column_x[sram], row_y[lane]
    add_blockage(f"strip {lane} {sram}", x0, y0 - strip_bottom,
                 x0 + sram_width, y0 - strip_top, strip_density)

# The ECO region spans the slot-state bits of SRAM 2's write data (bits
# 10 to 31) and lies under its strip.
eco_x0, eco_x1 = pin_span(sram_master, r"B_DIN\[(1\d|2\d|3[01])\]")
for lane in range(3):
    x0, y0 = column_x[2], row_y[lane]
    add_blockage(f"eco {lane}", x0 + eco_x0, y0 - strip_bottom - eco_rows * row_height,
                 x0 + eco_x1, y0 - strip_bottom, eco_density)

# ====================================================================
# Pins
# ====================================================================

layer_ew = db.getTech().findLayer("Metal3")
layer_ns = db.getTech().findLayer("Metal4")
if layer_ew.getDirection() != "HORIZONTAL" or layer_ns.getDirection() != "VERTICAL":
    fail("Metal3 is not horizontal or Metal4 is not vertical")


def bus(name):
    terms = [bterm for bterm in block.getBTerms()
             if re.fullmatch(re.escape(name) + r"(\[\d+\])?", bterm.getName())]
    if not terms:
        fail(f"no port {name}")
    return sorted(terms, key=lambda bterm: int(re.search(r"(\d+)\]$", bterm.getName()).group(1))
                  if bterm.getName().endswith("]") else 0)


def place_group(terms, edge, centre):
    vertical = edge in ("north", "south")
    layer = layer_ns if vertical else layer_ew
    pitch = pin_pitch_ns * 0.48 if vertical else pin_pitch_ew * 0.42
    half_width = layer.getWidth() // 2
    length = to_dbu(pin_length)
    first = centre - pitch * (len(terms) - 1) / 2
    for index, bterm in enumerate(terms):
        if vertical:
            x = to_dbu(snap_near(first + index * pitch, 0.0, 0.48))
            y0 = 0 if edge == "south" else to_dbu(die_height) - length
            box = (x - half_width, y0, x + half_width, y0 + length)
        else:
            y = to_dbu(snap_near(first + index * pitch, 0.0, 0.42))
            x0 = 0 if edge == "west" else to_dbu(die_width) - length
            box = (x0, y - half_width, x0 + length, y + half_width)
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")


def band_centre(band):
    bottom, top = band_box[band]
    return (bottom + top) / 2


# West and east, each lane at its band
for lane in range(3):
    place_group(bus(f"sample_{lane}"), "west", band_centre(lane))
    place_group(bus(f"kick_{lane}"), "east", band_centre(lane))
place_group(bus("sample_fiducial"), "west", band_centre("sequencer"))

# North, AHB in the west half around hclk
ahb_inputs = [term for name in ("hresetn", "hsel", "htrans", "hwrite", "hsize",
                                "haddr", "hready", "hwdata") for term in bus(name)]
ahb_outputs = [term for name in ("hrdata", "hreadyout", "hresp") for term in bus(name)]
place_group(ahb_inputs + bus("hclk") + ahb_outputs, "north", die_width / 4)
place_group(bus("clk") + bus("rst_n"), "north", die_width / 2)
place_group(bus("event_valid") + bus("event_bucket"), "north", 3 * die_width / 4)

# South, a pair of scan pins under each ninth of the core for chains 0
# to 8, and chain 9 at the west end
scan_in, scan_out = bus("scan_in"), bus("scan_out")
core_chains = len(scan_in) - 1
slice_width = core_width / core_chains
for chain in range(core_chains):
    slice_x0 = core_x0 + chain * slice_width
    place_group([scan_in[chain]], "south", slice_x0 + slice_width / 4)
    place_group([scan_out[chain]], "south", slice_x0 + 3 * slice_width / 4)
place_group([scan_in[-1], scan_out[-1]], "south", core_x0 + slice_width / 8)
place_group(bus("scan_en") + bus("test_mode"), "south", die_width / 2)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    fail(f"{len(unplaced)} ports have no side, first {unplaced[0]}")

# ====================================================================
# Record
# ====================================================================

odb.dbDoubleProperty_create(block, "bbf_start_cell_area", cell_area)
odb.dbDoubleProperty_create(block, "bbf_start_utilization", start_utilization)

odb.write_db(db, target_path)
