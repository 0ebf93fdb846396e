#!/usr/bin/env python3
# ====================================================================
# abstract_liberty.py : Liberty view from the port arc tables
# ====================================================================
"""Writes one Liberty view of the block from the arc tables that
abstract_char.tcl measured with each standard-cell revision."""

import argparse
import math
import re
import sys

LATE = {"setup", "hold", "delay_max", "slew_max", "tree_max"}
EARLY = {"delay_min", "slew_min", "tree_min"}
CORNERS = {
    "slow": ("1.08", "125.0"),
    "typ": ("1.20", "25.0"),
    "fast": ("1.32", "-40.0"),
}


class Session:
    """One measurement file, read strictly."""

    def __init__(self, paths):
        self.path = paths[0]
        self.libraries = []
        self.index = {}
        self.inputs = {}
        self.outputs = {}
        self.unloaded = []
        self.roles = {}
        self.arcs = {}
        self.trees = {}
        self.header = None
        patterns = [
            (r"session (\S+) (\S+) (\S+) (\S+)", self.session),
            (r"position (\S+) (\S+) (\S+)", self.position),
            (r"library (\S+) (\S+)", self.library),
            (r"index (\S+) (.+)", self.axis),
            (r"unloaded (\S+)", self.unload),
            (r"input (\S+) (\S+) (\S+) (\S+) (\S+)", self.input),
            (r"output (\S+) (\S+) (\S+) (\S+) (\S+)", self.output),
            (r"role (\S+) (max|min) (\S+)", self.role),
            (r"arc (\S+) (\S+) (rise|fall) (\S+) (\S+) (\S+)", self.arc),
            (r"tree (\S+) (rise|fall) (\S+) (\S+) (\S+)", self.tree),
        ]
        for path in paths:
            ended = False
            self.inputs = {}
            self.outputs = {}
            self.unloaded = []
            self.libraries = []
            with open(path) as channel:
                for number, line in enumerate(channel, 1):
                    line = line.rstrip("\n")
                    if line == "end":
                        ended = True
                        continue
                    for pattern, handler in patterns:
                        match = re.fullmatch(pattern, line)
                        if match:
                            handler(*match.groups())
                            break
                    else:
                        sys.exit(f"abstract_liberty: {path}:{number}: cannot parse '{line}'")
            if not ended:
                sys.exit(f"abstract_liberty: {path} has no end line")

    def session(self, view, mode, corner, cells):
        header = (view, mode, corner, cells)
        if self.header and header != self.header:
            sys.exit(f"abstract_liberty: sessions of {self.header} and {header} are mixed")
        self.header = header

    def position(self, clock_slew, data_slew, load):
        self.positions = getattr(self, "positions", 0) + 1

    def library(self, name, revision):
        self.libraries.append((name, revision))

    def axis(self, name, values):
        self.index[name] = [float(value) for value in values.split()]

    def unload(self, bit):
        self.unloaded.append(bit)

    def input(self, bit, group, clock, total, pins):
        self.inputs[bit] = (group, clock, float(total), float(pins))

    def output(self, bit, group, clock, wire, driver):
        self.outputs[bit] = (group, clock, float(wire), driver)

    def role(self, bit, side, role):
        self.roles[(bit, side)] = role

    def arc(self, bit, kind, edge, clock_slew, position, value):
        table = self.arcs.setdefault((bit, kind, edge), {})
        table[(float(clock_slew), float(position))] = math.inf if value == "INF" else float(value)

    def tree(self, clock, edge, clock_slew, early, late):
        self.trees.setdefault((clock, "tree_min", edge), {})[float(clock_slew)] = float(early)
        self.trees.setdefault((clock, "tree_max", edge), {})[float(clock_slew)] = float(late)


def curvature_error(kind, points, values):
    """Bound on the optimism of linear interpolation between index points:
    four times the error of a parabola with the larger of each interval's
    neighbouring second divided differences, since the delays bend most
    near the index points of the cells inside."""
    if len(points) < 3:
        sys.exit("abstract_liberty: a table axis needs three points")
    second = []
    for i in range(len(points) - 2):
        x0, x1, x2 = points[i:i + 3]
        y0, y1, y2 = values[i:i + 3]
        second.append(2.0 * ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0))
    worst = 0.0
    for i in range(len(points) - 1):
        near = [second[j] for j in (i - 1, i) if 0 <= j < len(second)]
        bend = min(near) if kind in LATE else max(near)
        bend = -bend if kind in LATE else bend
        width = points[i + 1] - points[i]
        worst = max(worst, bend * width * width / 2.0)
    return worst


def arc_table(kind, table, clock_index, position_index):
    """Index-point table with the interpolation margin added toward the
    conservative side, or None where the arc has no path."""
    values = list(table.values())
    if all(math.isinf(value) for value in values):
        return None
    if any(math.isinf(value) for value in values):
        sys.exit(f"abstract_liberty: {kind} arc has a path at some table points only")
    try:
        grid = [[table[(slew, position)] for position in position_index] for slew in clock_index]
    except KeyError as missing:
        sys.exit(f"abstract_liberty: {kind} arc lacks table point {missing}")
    along_position = max(curvature_error(kind, position_index, row) for row in grid)
    along_clock = max(curvature_error(kind, clock_index, list(column)) for column in zip(*grid))
    margin = along_position + along_clock
    sign = 1.0 if kind in LATE else -1.0
    return [[value + sign * margin for value in row] for row in grid]


def tree_table(kind, table, clock_index):
    margin = curvature_error(kind, clock_index, [table[slew] for slew in clock_index])
    sign = 1.0 if kind in LATE else -1.0
    return [table[slew] + sign * margin for slew in clock_index]


def worse(kind, tables):
    """Entry by entry, the later of late tables and the earlier of early ones."""
    tables = [table for table in tables if table is not None]
    if not tables:
        return None
    pick = max if kind in LATE else min
    if isinstance(tables[0][0], list):
        return [[pick(row[column] for row in rows) for column in range(len(rows[0]))]
                for rows in zip(*tables)]
    return [pick(values) for values in zip(*tables)]


def number(kind, value):
    """Five decimals, rounded toward the conservative side."""
    scaled = value * 1e5
    scaled = math.ceil(scaled - 1e-6) if kind in LATE else math.floor(scaled + 1e-6)
    return f"{scaled / 1e5:.5f}"


def values_text(kind, table, indent):
    if isinstance(table[0], list):
        rows = ['"' + ", ".join(number(kind, value) for value in row) + '"' for row in table]
        return f"values ( \\\n{indent}  " + f", \\\n{indent}  ".join(rows) + ");"
    return 'values ("' + ", ".join(number(kind, value) for value in table) + '");'


def index_text(values):
    return '"' + ", ".join(f"{value:g}" for value in values) + '"'


def driver_limits(paths):
    """Max capacitance of each cell output pin, the lower of the revisions."""
    limits = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*max_capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin:
                    key = f"{cell}/{pin}"
                    limits[key] = min(limits.get(key, math.inf), float(match.group(1)))
    return limits


def die_area(lef):
    with open(lef) as channel:
        match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", channel.read())
    if not match:
        sys.exit(f"abstract_liberty: {lef} has no SIZE")
    return float(match.group(1)) * float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    args = parser.parse_args()

    groups = {}
    for path in args.sessions:
        with open(path) as channel:
            match = re.fullmatch(r"session \S+ \S+ \S+ (\S+)", channel.readline().strip())
        if not match:
            sys.exit(f"abstract_liberty: {path} has no session line")
        groups.setdefault(match.group(1), []).append(path)
    sessions = [Session(sorted(paths)) for _, paths in sorted(groups.items())]
    probe = Session([args.sessions[0]])
    expected = len(probe.index["data_slew"]) * len(probe.index["clock_slew"])
    for session in sessions:
        if session.positions != expected:
            sys.exit(f"abstract_liberty: {session.header[3]} has {session.positions} table positions, not {expected}")
    view, mode, corner, _ = sessions[0].header
    for session in sessions[1:]:
        if session.header[:3] != (view, mode, corner):
            sys.exit(f"abstract_liberty: {session.path} is of another view, mode or corner")
        for name in ("index", "inputs", "outputs", "unloaded"):
            if getattr(session, name) != getattr(sessions[0], name) and name != "inputs":
                sys.exit(f"abstract_liberty: {session.path} differs in its {name}")
        if set(session.inputs) != set(sessions[0].inputs):
            sys.exit(f"abstract_liberty: {session.path} differs in its inputs")
    first = sessions[0]
    clock_index = first.index["clock_slew"]
    data_index = first.index["data_slew"]
    load_index = first.index["load"]
    limits = driver_limits(args.cell_libs)
    name = f"{view}_{mode}_{corner}"
    sources = {"kit": "the kit's", "platform": "the flow platform's"}
    revisions = sorted(f"{sources[session.header[3]]} {lib} (revision {rev})"
                       for session in sessions for lib, rev in session.libraries
                       if lib.startswith("sg13g2_stdcell"))
    voltage, temperature = CORNERS[corner]

    out = []
    write = out.append
    write(f"library ({name}) {{")
    mode_name = {"func": "functional", "shift": "shift"}[mode]
    write(f'  comment : "Timing abstract of {view}, {mode_name} mode, {corner} corner. '
          f'Built from {" and ".join(revisions)}, taking the worse of the two on each arc. '
          f'Generated by flow/scripts/abstract_liberty.py.";')
    write(f'  revision : "{view} {mode} {corner}";')
    write("  delay_model : table_lookup;")
    write("  time_unit : \"1ns\";")
    write("  voltage_unit : \"1V\";")
    write("  current_unit : \"1uA\";")
    write("  pulling_resistance_unit : \"1kohm\";")
    write("  leakage_power_unit : \"1nW\";")
    write("  capacitive_load_unit (1, pf);")
    for edge in ("rise", "fall"):
        write(f"  input_threshold_pct_{edge} : 50;")
        write(f"  output_threshold_pct_{edge} : 50;")
        write(f"  slew_lower_threshold_pct_{edge} : 20;")
        write(f"  slew_upper_threshold_pct_{edge} : 80;")
    write("  slew_derate_from_library : 1;")
    write("  nom_process : 1;")
    write(f"  nom_voltage : {voltage};")
    write(f"  nom_temperature : {temperature};")
    write("  lu_table_template (constraint) {")
    write("    variable_1 : related_pin_transition;")
    write("    variable_2 : constrained_pin_transition;")
    write(f"    index_1 ({index_text(clock_index)});")
    write(f"    index_2 ({index_text(data_index)});")
    write("  }")
    write("  lu_table_template (clock_to_output) {")
    write("    variable_1 : input_net_transition;")
    write("    variable_2 : total_output_net_capacitance;")
    write(f"    index_1 ({index_text(clock_index)});")
    write(f"    index_2 ({index_text(load_index)});")
    write("  }")
    write("  lu_table_template (insertion) {")
    write("    variable_1 : input_net_transition;")
    write(f"    index_1 ({index_text(clock_index)});")
    write("  }")

    # Buses
    ports = list(first.inputs) + list(first.outputs)
    buses = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    for bus, bits in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            sys.exit(f"abstract_liberty: bus {bus} has bits {sorted(bits)}")
        write(f"  type ({bus}) {{")
        write("    base_type : array;")
        write("    data_type : bit;")
        write(f"    bit_width : {len(bits)};")
        write(f"    bit_from : {len(bits) - 1};")
        write("    bit_to : 0;")
        write("  }")

    write("  cell (bbf) {")
    write(f"    area : {die_area(args.lef):.3f};")
    write("    is_macro_cell : true;")
    write("    dont_touch : true;")
    write("    dont_use : true;")

    def pin_lines(port, indent):
        lines = []
        if port in first.inputs:
            group, clock, total, pins = first.inputs[port]
            is_clock = port in ("clk", "hclk")
            lines.append(f'{indent}pin ("{port}") {{')
            lines.append(f"{indent}  direction : input;")
            if is_clock:
                lines.append(f"{indent}  clock : true;")
            lines.append(f"{indent}  capacitance : {total:.6f};")
            # A driver into a lumped load is slower than into the net's
            # RC, so the early range starts at half the net's capacitance
            for edge in ("rise", "fall"):
                lines.append(f"{indent}  {edge}_capacitance : {total:.6f};")
                lines.append(f"{indent}  {edge}_capacitance_range ({total / 2:.6f}, {total:.6f});")
            limit = clock_index[-1] if is_clock else data_index[-1]
            lines.append(f"{indent}  max_transition : {limit:g};")
            if is_clock:
                for kind, role in (("tree_min", "min_clock_tree_path"), ("tree_max", "max_clock_tree_path")):
                    lines.append(f"{indent}  timing () {{")
                    lines.append(f"{indent}    timing_sense : positive_unate;")
                    lines.append(f"{indent}    timing_type : {role};")
                    for edge in ("rise", "fall"):
                        table = worse(kind, [tree_table(kind, session.trees[(port, kind, edge)], clock_index)
                                             for session in sessions])
                        lines.append(f"{indent}    cell_{edge} (insertion) {{")
                        lines.append(f"{indent}      {values_text(kind, table, indent + '      ')}")
                        lines.append(f"{indent}    }}")
                    lines.append(f"{indent}  }}")
            elif group != "-" and port not in first.unloaded:
                for kind, side in (("hold", "min"), ("setup", "max")):
                    roles = {session.roles.get((port, side)) for session in sessions}
                    if len(roles) != 1 or None in roles:
                        sys.exit(f"abstract_liberty: {port} has {side} checks {roles}")
                    role = roles.pop()
                    tables = {}
                    for edge in ("rise", "fall"):
                        tables[edge] = worse(kind, [arc_table(kind, session.arcs[(port, kind, edge)],
                                                              clock_index, data_index)
                                                    for session in sessions])
                    if tables["rise"] is None and tables["fall"] is None:
                        sys.exit(f"abstract_liberty: {port} has no {kind} arc")
                    lines.append(f"{indent}  timing () {{")
                    lines.append(f'{indent}    related_pin : "{clock}";')
                    lines.append(f"{indent}    timing_type : {role}_rising;")
                    for edge in ("rise", "fall"):
                        if tables[edge] is not None:
                            lines.append(f"{indent}    {edge}_constraint (constraint) {{")
                            lines.append(f"{indent}      {values_text(kind, tables[edge], indent + '      ')}")
                            lines.append(f"{indent}    }}")
                    lines.append(f"{indent}  }}")
            lines.append(f"{indent}}}")
        else:
            group, clock, wire, driver = first.outputs[port]
            lines.append(f'{indent}pin ("{port}") {{')
            lines.append(f"{indent}  direction : output;")
            lines.append(f"{indent}  capacitance : 0.0;")
            if driver not in limits:
                sys.exit(f"abstract_liberty: no max_capacitance for {driver}")
            limit = min(load_index[-1], limits[driver] - wire)
            lines.append(f"{indent}  max_capacitance : {math.floor(limit * 1e5) / 1e5:.5f};")
            if group != "-":
                # A late and an early arc. Their conditions keep a reader
                # from merging them, so a timer takes the later for max
                # paths and the earlier for min paths.
                for delay, slew in (("delay_max", "slew_max"), ("delay_min", "slew_min")):
                    lines.append(f"{indent}  timing () {{")
                    lines.append(f'{indent}    related_pin : "{clock}";')
                    lines.append(f"{indent}    timing_type : rising_edge;")
                    if delay == "delay_max":
                        lines.append(f'{indent}    sdf_cond : "late";')
                    else:
                        lines.append(f'{indent}    sdf_cond : "early";')
                        lines.append(f"{indent}    min_delay_flag : true;")
                    for edge in ("rise", "fall"):
                        for kind, table_name in ((delay, f"cell_{edge}"), (slew, f"{edge}_transition")):
                            table = worse(kind, [arc_table(kind, session.arcs[(port, kind, edge)],
                                                           clock_index, load_index)
                                                 for session in sessions])
                            if table is None:
                                sys.exit(f"abstract_liberty: {port} has no {kind} {edge} arc")
                            lines.append(f"{indent}    {table_name} (clock_to_output) {{")
                            lines.append(f"{indent}      {values_text(kind, table, indent + '      ')}")
                            lines.append(f"{indent}    }}")
                    lines.append(f"{indent}  }}")
            lines.append(f"{indent}}}")
        return lines

    scalars = sorted(port for port in ports if "[" not in port)
    for port in scalars:
        out.extend(pin_lines(port, "    "))
    for bus, bits in sorted(buses.items()):
        direction = "input" if f"{bus}[0]" in first.inputs else "output"
        write(f'    bus ("{bus}") {{')
        write(f"      bus_type : {bus};")
        write(f"      direction : {direction};")
        for bit in sorted(bits, reverse=True):
            out.extend(pin_lines(f"{bus}[{bit}]", "      "))
        write("    }")
    write("  }")
    write("}")

    with open(args.out, "w") as channel:
        channel.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
