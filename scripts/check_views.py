#!/usr/bin/env python3
# Hand-off views of one level

import argparse
import glob
import gzip
import json
import os
import re
import struct
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s+\S+\s*\(")
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_clock_groups", "set_clock_sense")
SDC_COMMANDS = set(EXCEPTIONS) | {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_logic_zero", "set_logic_one", "set_ideal_network", "group_path",
    "set_sense", "set_data_check", "set_min_pulse_width", "set_clock_gating_check", "set_port_fanout_number",
    "set_resistance", "set_operating_conditions", "set_wire_load_model"}
EDGE_TOLERANCE = 0.0005
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Report:
    def __init__(self):
        self.count = 0
        self.failed = 0

    def item(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)

    def missing(self, name, path):
        self.item(name, False, f"{path} is missing")


def shown(names, most=4):
    names = sorted(names)
    text = ", ".join(names[:most])
    return text + (f" and {len(names) - most} more" if len(names) > most else "")


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a level's settings, as word lists"""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value.split()
    return settings


def expand_pins(words, errors):
    """Bus ranges as flow/floorplan.tcl expands them: NAME[LOW:HIGH], least significant first"""
    pins = []
    for word in words:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
        if match:
            low, high = int(match.group(2)), int(match.group(3))
            if low > high:
                errors.append(f"{word} runs high to low, which the floorplan expands to nothing")
            pins += [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            pins.append(word)
    return pins


def read_pin_order(path):
    """Pin name -> edge, and any error in the file"""
    edges = {}
    errors = []
    for line in Path(path).read_text().splitlines():
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split()
        for pin in expand_pins(words[2:], errors):
            if pin in edges:
                errors.append(f"{pin} is listed twice")
            edges[pin] = words[0]
    return edges, errors


def read_rtl_ports(level, root):
    """Port bit -> direction, from the level's own RTL module header"""
    design = json.loads((root / "designs" / f"{level}.json").read_text())
    source = next(root / name for name in design["files"] if Path(name).stem == level)
    text = re.sub(r"//[^\n]*", "", source.read_text())
    header = re.search(rf"\bmodule\s+{level}\b.*?\((.*?)\);", text, re.S).group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return source, ports


def read_lef(path, macro):
    size = None
    pins = {}
    obstructions = set()
    inside = False
    pin = None
    in_obs = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin is not None and not in_obs:
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "END":
            if len(words) == 1 and in_obs:
                in_obs = False
            elif len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif len(words) > 1 and words[1] == macro:
                inside = False
    return size, pins, obstructions


def read_def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return (x2 - x1, y2 - y1)
            if line.startswith("COMPONENTS"):
                break
    return None


def gds_structures(path):
    data = Path(path).read_bytes()
    if data[2:4] != b"\x00\x02":
        return None
    names = set()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if kind == 0x0606:
            names.add(data[offset + 4:offset + length].rstrip(b"\x00").decode())
        elif kind == 0x0400:
            break
        offset += length
    return names


def liberty_header(path):
    """Library name and nominal conditions, from the head of a Liberty file"""
    opener = gzip.open if str(path).endswith(".gz") else open
    head = {}
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle):
            match = re.match(r'^\s*library\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                head["library"] = match.group(1)
            match = re.match(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if match:
                head[match.group(1)] = float(match.group(2))
            if number > 400 or len(head) == 3:
                break
    return head


def liberty_pins(text, cell):
    body = text[text.find(f'cell ("{cell}")'):] if f'cell ("{cell}")' in text else ""
    return dict(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body))


def verilog_ports(path, module):
    """Port bit -> direction of one module of a netlist, and its count of physical cells"""
    lines = Path(path).read_text().splitlines()
    ports = {}
    physical = 0
    inside = False
    for line in lines:
        if not inside:
            inside = re.match(rf"^module\s+{re.escape(module)}\b", line) is not None
            continue
        if line.startswith("endmodule"):
            break
        match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
        elif PHYSICAL_CELLS.match(line):
            physical += 1
    return ports if inside else None, physical


def spef_header(path):
    """Design name and port names of a SPEF file, read up to its first net"""
    design = None
    names = {}
    ports = []
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif line and section == "names":
                index, name = line.split(None, 1)
                names[index] = name
            elif line and section == "ports":
                name = line.split()[0]
                ports.append(names.get(name, name).replace("\\", ""))
    return design, ports


def same_after_date(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        while True:
            left = one.readline()
            right = other.readline()
            if left.startswith(b"*DATE") and right.startswith(b"*DATE"):
                continue
            if left != right:
                return False
            if not left:
                return True


def sdc_commands(text):
    """Command lines of an SDC file, continuations joined"""
    commands = []
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        commands.append(pending + stripped)
        pending = ""
    return commands


def clocks_of(commands):
    clocks = {}
    for command in commands:
        if command.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", command)
            period = re.search(r"-period\s+([\d.]+)", command)
            if name and period:
                clocks[name.group(1)] = float(period.group(1))
    return clocks


def source_exceptions(path):
    """Exception commands of a constraint file and of the files that it sources beside it"""
    found = []
    for command in sdc_commands(Path(path).read_text()):
        match = re.match(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]", command)
        if match:
            found += source_exceptions(Path(path).parent / match.group(1))
        elif command.split()[0] in EXCEPTIONS:
            found.append(command)
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of one level")
    parser.add_argument("level", choices=("ltssm_tile", "ltssm_top"))
    parser.add_argument("--dir", help="folder of the level's results (default build/LEVEL)")
    parser.add_argument("--source", default="6_final", help="database that the views were written from")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    level = args.level
    folder = Path(os.path.abspath(args.dir or root / "build" / level))
    if folder.is_relative_to(root):
        folder = folder.relative_to(root)
    os.chdir(root)
    views = folder / "views"
    handoff = folder / "handoff"
    report = Report()
    print(f"Checking the views of {level} in {folder}", flush=True)

    settings = read_settings(f"flow/{level}.tcl")
    macros = settings.get("macros", [])
    pin_layers = dict(zip(settings["pin_layers"][::2], settings["pin_layers"][1::2]))
    supply_layer = settings["supply_pin_layer"][0]
    top_layer = max(int(settings["max_route_layer"][0][1:]), int(supply_layer[1:]))

    # Pin order and RTL ports
    pin_file = settings["pin_file"][0]
    order, errors = read_pin_order(pin_file)
    rtl_file, rtl_ports = read_rtl_ports(level, root)
    unordered = set(rtl_ports) - set(order)
    unknown = set(order) - set(rtl_ports)
    report.item("pin order", not errors and not unordered and not unknown,
                f"{len(order)} pins in {pin_file} against {len(rtl_ports)} port bits of {rtl_file.relative_to(root)}"
                + (f"; {'; '.join(errors[:3])}" if errors else "")
                + (f"; not in the order: {shown(unordered)}" if unordered else "")
                + (f"; not in the RTL: {shown(unknown)}" if unknown else ""))

    # Layout
    gds = folder / f"{args.source}.gds"
    if not gds.is_file():
        report.missing("gds", gds)
    elif gds.stat().st_size == 0:
        report.item("gds", False, f"{gds} is empty")
    else:
        structures = gds_structures(gds)
        wanted = {level, *macros}
        if structures is None:
            report.item("gds", False, f"{gds} does not start with a GDSII header")
        else:
            report.item("gds", wanted <= structures,
                        f"{gds}, {gds.stat().st_size / 1e6:.1f} MB, {len(structures)} structures"
                        + (f", missing {shown(wanted - structures)}" if not wanted <= structures else
                           f", {', '.join(sorted(wanted))} among them"))

    # Abstract
    lef = views / f"{level}.lef"
    lef_pins = {}
    if not lef.is_file():
        report.missing("lef", lef)
    else:
        size, lef_pins, obstructions = read_lef(lef, level)
        report.item("lef macro", size is not None and bool(lef_pins),
                    f"{lef}: MACRO {level}" + (f", SIZE {size[0]:g} x {size[1]:g} um, {len(lef_pins)} pins"
                                               if size else " not found"))
        signal_pins = {name: pin for name, pin in lef_pins.items() if name not in SUPPLIES}
        extra = set(signal_pins) - set(order)
        absent = set(order) - set(signal_pins)
        report.item("lef pins", not extra and not absent,
                    f"{len(signal_pins)} signal pins against {len(order)} in the pin order"
                    + (f"; missing {shown(absent)}" if absent else "")
                    + (f"; not in the order {shown(extra)}" if extra else ""))

        # Every signal pin on its edge's layer, touching that edge
        if size:
            width, height = size
            misplaced = []
            per_edge = {}
            for name, pin in signal_pins.items():
                edge = order.get(name)
                if edge is None:
                    continue
                layer = pin_layers.get(edge)
                per_edge[edge] = per_edge.get(edge, 0) + 1
                touches = {"north": lambda s: abs(s[4] - height) < EDGE_TOLERANCE,
                           "south": lambda s: abs(s[2]) < EDGE_TOLERANCE,
                           "east": lambda s: abs(s[3] - width) < EDGE_TOLERANCE,
                           "west": lambda s: abs(s[1]) < EDGE_TOLERANCE}[edge]
                if not pin["shapes"] or any(shape[0] != layer or not touches(shape) for shape in pin["shapes"]):
                    misplaced.append(name)
            report.item("lef pin edges", not misplaced,
                        ", ".join(f"{count} on {pin_layers.get(edge)} at the {edge} edge" for edge, count in sorted(per_edge.items()))
                        + (f"; off their edge or layer: {shown(misplaced)}" if misplaced else ""))

        # Supplies
        problems = []
        for name, use in SUPPLIES.items():
            pin = lef_pins.get(name)
            if pin is None:
                problems.append(f"no {name}")
            elif pin["use"] != use:
                problems.append(f"{name} has USE {pin['use']}")
            elif not any(shape[0] == supply_layer for shape in pin["shapes"]):
                problems.append(f"{name} has no shape on {supply_layer}")
        report.item("lef supplies", not problems,
                    "; ".join(problems) if problems else f"VDD USE POWER and VSS USE GROUND on {supply_layer}")

        # Obstructions on every metal that the level routes or carries its supplies on
        wanted = [f"M{number}" for number in range(1, top_layer + 1)]
        missing = [layer for layer in wanted if layer not in obstructions]
        report.item("lef obstructions", not missing,
                    f"OBS on M1 to M{top_layer} (up to the higher of max_route_layer {settings['max_route_layer'][0]} "
                    f"and supply_pin_layer {supply_layer})" + (f"; missing on {', '.join(missing)}" if missing else ""))

        # Outline against the final layout, and the tile's against its frozen outline
        definition = folder / f"{args.source}.def"
        die = read_def_die(definition) if definition.is_file() else None
        if die is None:
            report.item("lef size", False, f"no DIEAREA in {definition}")
        elif size:
            same = all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(size, die))
            report.item("lef size", same, f"SIZE {size[0]:g} x {size[1]:g} um, DIEAREA of {definition} {die[0]:g} x {die[1]:g} um")
        if "frozen_core" in settings and size:
            margin = float(settings["core_margin"][0])
            frozen = [float(value) + 2 * margin for value in settings["frozen_core"]]
            same = all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(size, frozen))
            report.item("lef frozen outline", same,
                        f"SIZE {size[0]:g} x {size[1]:g} um, frozen core {' x '.join(settings['frozen_core'])} um "
                        f"plus {margin:g} um on each side gives {frozen[0]:g} x {frozen[1]:g} um")

    # Timing views
    clocks = clocks_of(sdc_commands(Path(f"constraints/{level}.func.sdc").read_text()))
    vt = VT_NAMES[settings["synth_vt"][0]]
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    for corner in CORNERS:
        library = views / f"{level}_{corner}.lib"
        if not library.is_file():
            report.missing(f"liberty {corner}", library)
        else:
            head = liberty_header(library)
            kit_files = sorted(glob.glob(str(kit / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_*.lib*")))
            kit_head = liberty_header(kit_files[0]) if kit_files else {}
            conditions = [key for key in ("nom_voltage", "nom_temperature")
                          if key not in head or head.get(key) != kit_head.get(key)]
            passed = head.get("library") == f"{level}_{corner}" and kit_files and not conditions
            report.item(f"liberty {corner} conditions", bool(passed),
                        f"library {head.get('library')}, {head.get('nom_voltage')} V {head.get('nom_temperature')} C"
                        + (f" as {Path(kit_files[0]).name}" if kit_files else f"; no kit library for {corner} in {kit}")
                        + (f"; {', '.join(conditions)} differ from the kit's" if conditions else ""))
            pins = liberty_pins(library.read_text(), level)
            absent = set(rtl_ports) - set(pins)
            turned = {name for name, direction in rtl_ports.items() if name in pins and pins[name] != direction}
            report.item(f"liberty {corner} pins", not absent and not turned,
                        f"{len(set(rtl_ports) & set(pins))} of {len(rtl_ports)} port bits with the RTL's direction"
                        + (f"; missing {shown(absent)}" if absent else "")
                        + (f"; wrong direction {shown(turned)}" if turned else ""))

        latency = views / f"{level}_{corner}.latency"
        if not latency.is_file():
            report.missing(f"latency {corner}", latency)
            continue
        lines = [line.split() for line in latency.read_text().splitlines() if line.strip()]
        values = {}
        problems = []
        if not lines or lines[0] != ["source", args.source]:
            problems.append(f"first line is not 'source {args.source}'")
        for words in lines[1:]:
            try:
                values[words[0]] = float(words[1])
            except (IndexError, ValueError):
                problems.append(f"unreadable line '{' '.join(words)}'")
        for clock in clocks:
            if clock not in values:
                problems.append(f"no {clock}")
            elif values[clock] <= 0:
                problems.append(f"{clock} at {values[clock]:g} ps, which is no built tree")
        report.item(f"latency {corner}", not problems,
                    "; ".join(problems) if problems else
                    ", ".join(f"{clock} {value:g} ps" for clock, value in values.items()) + f" from {args.source}")

    # Hand-off netlists
    signal_bits = set(lef_pins) - set(SUPPLIES)
    for name, path, supplies in (("netlist", handoff / f"{level}.v", False),
                                 ("physical netlist", handoff / f"{level}_physical.v", True)):
        if not path.is_file():
            report.missing(name, path)
            continue
        ports, physical = verilog_ports(path, level)
        if ports is None:
            report.item(name, False, f"{path} has no module {level}")
            continue
        wanted = signal_bits | (set(SUPPLIES) if supplies else set())
        turned = {port for port, direction in ports.items() if port in rtl_ports and rtl_ports[port] != direction}
        problems = []
        if not lef_pins:
            problems.append("no LEF pins to compare with")
        if set(ports) - wanted:
            problems.append(f"ports not in the LEF {shown(set(ports) - wanted)}")
        if wanted - set(ports):
            problems.append(f"LEF pins not in the ports {shown(wanted - set(ports))}")
        if turned:
            problems.append(f"wrong direction {shown(turned)}")
        if supplies and not physical:
            problems.append("no fill, decap or tap cell")
        if not supplies and physical:
            problems.append(f"{physical} fill, decap or tap cells")
        report.item(name, not problems,
                    f"{path}: {len(ports)} port bits" + (f", {physical} physical cells" if supplies else "")
                    + (f"; {'; '.join(problems)}" if problems else ", the LEF's pins"))

    # Parasitics
    first = None
    for corner in CORNERS:
        path = handoff / f"{level}_{corner}.spef"
        if not path.is_file():
            report.missing(f"spef {corner}", path)
            continue
        design, ports = spef_header(path)
        problems = []
        if design != level:
            problems.append(f"*DESIGN {design}")
        if not signal_bits or set(ports) != signal_bits:
            problems.append(f"*PORTS differ from the LEF's signal pins ({shown(set(ports) ^ signal_bits)})")
        if first is None:
            first = path
        elif not same_after_date(first, path):
            problems.append(f"not the extraction of {first.name}")
        report.item(f"spef {corner}", not problems,
                    f"{path}, {path.stat().st_size / 1e6:.1f} MB, {len(ports)} ports"
                    + (f"; {'; '.join(problems)}" if problems else ""))

    # Constraints by mode
    for mode in MODES:
        path = handoff / f"{level}.{mode}.sdc"
        if not path.is_file():
            report.missing(f"sdc {mode}", path)
            continue
        text = path.read_text()
        commands = sdc_commands(text)
        problems = []
        foreign = [command for command in commands
                   if command.split()[0] not in SDC_COMMANDS or "$" in command or "[expr" in command]
        if foreign:
            problems.append(f"not plain SDC: {shown([command[:60] for command in foreign], 2)}")
        if not any(command.startswith("set_units") for command in commands):
            problems.append("no set_units")
        if any(command.startswith("set_max_fanout") for command in commands):
            problems.append("the flow's own set_max_fanout")
        source = Path(f"constraints/{level}.{mode}.sdc")
        expected = clocks_of(sdc_commands(source.read_text()))
        written = clocks_of(commands)
        if not expected or expected != written:
            problems.append(f"clocks {written} against {expected} in {source}")
        exceptions = source_exceptions(source)
        listed = re.findall(r"^#   (\S+:\d+)\n#   (\S+)", text, re.M)
        if len(listed) != len(exceptions):
            problems.append(f"{len(listed)} exceptions listed in the header against {len(exceptions)} in {source}")
        body_kinds = {command.split()[0] for command in commands if command.split()[0] in EXCEPTIONS}
        listed_kinds = {command for place, command in listed}
        if body_kinds != listed_kinds:
            problems.append(f"exception kinds {sorted(body_kinds)} against {sorted(listed_kinds)} in the header")
        report.item(f"sdc {mode}", not problems,
                    f"{path}: {len(commands)} commands, clocks "
                    + ", ".join(f"{clock} {period:g}" for clock, period in written.items())
                    + f", exceptions with their reasons {len(listed)}" + (f"; {'; '.join(problems)}" if problems else ""))

    # Every view written after the database that it describes
    database = folder / f"{args.source}.odb"
    if not database.is_file():
        report.missing("freshness", database)
    else:
        made = database.stat().st_mtime
        paths = [gds, views / f"{level}.lef", handoff / f"{level}.v", handoff / f"{level}_physical.v"]
        paths += [views / f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "latency")]
        paths += [handoff / f"{level}_{corner}.spef" for corner in CORNERS]
        paths += [handoff / f"{level}.{mode}.sdc" for mode in MODES]
        stale = [str(path.relative_to(folder)) for path in paths if path.is_file() and path.stat().st_mtime < made]
        report.item("freshness", not stale,
                    f"views newer than {database}" if not stale else f"older than {database}: {shown(stale)}")

    verdict = "PASS" if report.failed == 0 else "FAIL"
    print(f"check_views {level}: {verdict}, {report.count - report.failed} of {report.count} items pass", flush=True)
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        # A check that can't run fails
        print(f"FAIL check_views: stopped by {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
