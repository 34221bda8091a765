#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

# TARGETS
UTILIZATION_TARGET = 62.0        # percent, at every level
UTILIZATION_FLOOR = 6.0          # points below the target that a placed DEF may lie
PLAIN_CHANNEL_MAX_UM = 40.0
TOP_ASPECT = 2.2                 # width over height of the top's outline
TOP_ASPECT_TOLERANCE = 0.01      # share of the ratio
OUTLINE_MAX_MM2 = 7.0
PIN_EDGE_TOLERANCE_UM = 1.0
PIN_EDGE_CLEARANCE_UM = 20.0     # free logic room in front of a macro's pin edge, beyond its halo
TM2_WIDE_UM = 5.0
TM2_RUN_UM = 50.0
TM2_SPACE_UM = 5.0

LEVELS = {
    "srr_partition": {
        "sides": {
            "north": ["ts_*", "tc_*"],
            "south": ["clk", "rst_n", "res_*", "cfg_*", "sts_*", "scan_*"],
        },
        "scan_ports": ["scan_en"],
        "scan_chains": 4,
        "top_signal_layer": "Metal5",
        "top_supply_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal1",
        "pins_face_centre": True,
    },
    "srr_top": {
        "sides": {
            "north": ["ts0_*", "ts1_*", "ts2_*", "ts3_*", "ts_ready", "tc_*"],
            "south": ["clk", "rst_n", "pt_*", "scan_*"],
            "west": ["axi_clk", "axi_rst_n", "s_axi_*"],
        },
        "scan_ports": ["scan_en", "scan_mode"],
        "scan_chains": 20,
        "top_signal_layer": "TopMetal1",
        "top_supply_layer": "TopMetal2",
        "supply_pin_layer": None,
        "pins_face_centre": False,
    },
}

# First stages of the synchronizer wrappers, which no chain may end on.
SYNCHRONIZER_FIRST_STAGES = ["*meta*"]

SITES = {}                       # LEF site -> (width, height), filled as LEFs are read


# LEF
def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', " STRING ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}           # name -> {"direction", "use", "rects": [(layer, x0, y0, x1, y1)]}


def read_lef(path, layers, macros, sites):
    words = tokens_of(path)
    index = 0
    while index < len(words):
        word = words[index].upper()
        if word == "SITE":
            name = words[index + 1]
            end = block_end(words, index + 2, name)
            body = words[index + 2:end]
            if "SIZE" in body:
                at = body.index("SIZE")
                sites[name] = (float(body[at + 1]), float(body[at + 3]))
            index = end + 2
            continue
        if word == "LAYER" and index + 1 < len(words):
            name = words[index + 1]
            end = block_end(words, index + 2, name)
            body = words[index + 2:end]
            if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING" and name not in layers:
                layers.append(name)
            index = end + 2
            continue
        if word == "MACRO":
            index = read_macro(words, index + 1, macros)
            continue
        if word in ("VIA", "VIARULE", "NONDEFAULTRULE") and index + 1 < len(words):
            index = block_end(words, index + 2, words[index + 1]) + 2
            continue
        if word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            index = block_end(words, index + 1, word) + 2
            continue
        index += 1


def block_end(words, index, name):
    while not (words[index] == "END" and words[index + 1] == name):
        index += 1
    return index


def read_macro(words, index, macros):
    macro = Macro(words[index])
    index += 1
    while not (words[index] == "END" and words[index + 1] == macro.name):
        word = words[index]
        if word == "CLASS":
            end = words.index(";", index)
            macro.cell_class = " ".join(words[index + 1:end])
            index = end
        elif word == "SIZE":
            macro.width = float(words[index + 1])
            macro.height = float(words[index + 3])
            index += 4
        elif word == "PIN":
            index = read_macro_pin(words, index + 1, macro)
            continue
        elif word == "OBS":
            while words[index] != "END":
                index += 1
        index += 1
    macros[macro.name] = macro
    return index + 2


def read_macro_pin(words, index, macro):
    name = words[index]
    pin = {"direction": "", "use": "SIGNAL", "rects": []}
    index += 1
    layer = None
    while not (words[index] == "END" and words[index + 1] == name):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT" and layer:
            start = index + 1
            if words[start] == "MASK":
                start += 2
            x0, y0, x1, y1 = (float(value) for value in words[start:start + 4])
            pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        index += 1
    macro.pins[name] = pin
    return index + 2


# DEF
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}     # name -> (master, x, y, orientation)
        self.pins = {}           # name -> {"net", "direction", "use", "special", "shapes": [(layer, box)]}
        self.nets = {}           # name -> [(instance or "PIN", pin)]
        self.net_layers = {}     # name -> set of routing layers used
        self.special_shapes = []     # (net, layer, box)


def def_sections(path):
    """Yields (section name, list of statements), a statement being a list of tokens."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    words = text.replace(";", " ; ").split()
    index = 0
    header = []
    while index < len(words):
        word = words[index]
        if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS",
                    "REGIONS", "FILLS", "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                    "STYLES", "PINPROPERTIES"):
            end_marker = ("END", word)
            index = words.index(";", index) + 1
            statements = []
            statement = []
            while (words[index], words[index + 1]) != end_marker:
                statement.append(words[index])
                if words[index] == ";":
                    statements.append(statement)
                    statement = []
                index += 1
            yield word, statements
            index += 2
            continue
        header.append(word)
        if word == ";":
            yield "HEADER", [header]
            header = []
        index += 1


def read_def(path):
    design = Design()
    for section, statements in def_sections(path):
        if section == "HEADER":
            read_header(design, statements[0])
        elif section == "COMPONENTS":
            for statement in statements:
                read_component(design, statement)
        elif section == "PINS":
            for statement in statements:
                read_pin(design, statement)
        elif section == "NETS":
            for statement in statements:
                read_net(design, statement)
        elif section == "SPECIALNETS":
            for statement in statements:
                read_special_net(design, statement)
    return design


def read_header(design, words):
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design.units = float(words[3])
    elif words[0] == "DIEAREA":
        points = numbers_in(words[1:])
        xs = points[0::2]
        ys = points[1::2]
        design.die = tuple(value / design.units for value in (min(xs), min(ys), max(xs), max(ys)))
    elif words[0] == "ROW":
        x, y = float(words[3]) / design.units, float(words[4]) / design.units
        count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        step_x = float(words[11]) / design.units if len(words) > 11 and words[10] == "STEP" else 0.0
        design.rows.append((words[2], x, y, count_x, step_x))


def numbers_in(words):
    return [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]


def read_component(design, words):
    name, master = words[1], words[2]
    placed = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            placed = (float(words[index + 2]) / design.units, float(words[index + 3]) / design.units,
                      words[index + 5])
    if placed:
        design.components[name] = (master, *placed)
    else:
        design.components[name] = (master, None, None, None)


def read_pin(design, words):
    pin = {"net": "", "direction": "", "use": "SIGNAL", "special": False, "shapes": []}
    name = words[1]
    local = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "SPECIAL":
            pin["special"] = True
        elif word == "LAYER":
            layer = words[index + 1]
            values = numbers_in(words[index + 2:index + 12])[:4]
            local.append((layer, values))
        elif word in ("PLACED", "FIXED", "COVER"):
            x = float(words[index + 2]) / design.units
            y = float(words[index + 3]) / design.units
            orientation = words[index + 5]
            for layer, values in local:
                x0, y0, x1, y1 = (value / design.units for value in values)
                corners = [turn_vector(px, py, orientation) for px, py in ((x0, y0), (x1, y1))]
                pin["shapes"].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                              x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
            local = []
        index += 1
    design.pins[name] = pin


def turn_vector(x, y, orientation):
    """Turns a pin's offset from its placement point as DEF orientations do."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_net(design, words):
    name = words[1]
    connections = []
    layers = set()
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index = words.index(")", index) + 1
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
            layers.add(words[index + 1])
        index += 1
    design.nets[name] = connections
    if layers:
        design.net_layers[name] = layers


def read_special_net(design, words):
    name = words[1]
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            width = float(words[index + 2]) / design.units
            index += 3
            while index < len(words) and words[index] == "+":
                index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
            points = []
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                coordinates = words[index + 1:end]
                x = points[-1][0] if coordinates[0] == "*" and points else float(coordinates[0]) / design.units
                y = points[-1][1] if coordinates[1] == "*" and points else float(coordinates[1]) / design.units
                points.append((x, y))
                index = end + 1
                if index < len(words) and words[index] not in ("(", "NEW", "+", ";"):
                    index += 1   # a via at the last point
            for box in path_boxes(points, width):
                design.special_shapes.append((name, layer, box))
            continue
        if word == "RECT" and index + 1 < len(words):
            layer = words[index + 1]
            values = numbers_in(words[index + 2:index + 10])[:4]
            x0, y0, x1, y1 = (value / design.units for value in values)
            design.special_shapes.append((name, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        index += 1


def path_boxes(points, width):
    """Boxes of a special wire: flush at its ends, extended by half its width at each bend."""
    half = width / 2
    boxes = []
    for number in range(len(points) - 1):
        (x0, y0), (x1, y1) = points[number], points[number + 1]
        start_extension = half if number > 0 else 0.0
        end_extension = half if number < len(points) - 2 else 0.0
        if y0 == y1:
            low, high = sorted((x0, x1))
            low -= start_extension if x0 <= x1 else end_extension
            high += end_extension if x0 <= x1 else start_extension
            boxes.append((low, y0 - half, high, y0 + half))
        else:
            low, high = sorted((y0, y1))
            low -= start_extension if y0 <= y1 else end_extension
            high += end_extension if y0 <= y1 else start_extension
            boxes.append((x0 - half, low, x0 + half, high))
    return boxes


# SETTINGS
def read_settings(views, settings):
    """The flow's settings of a level, as Tcl sets them: name -> list of words."""
    script = (
        "set ::env(FLOW_LEVEL) {}\n"
        + "".join(f"source {{{path}}}\n" for path in (views, settings) if path)
        + "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive tcl_version "
        "tcl_patchLevel tcl_library tcl_pkgPath auto_path errorInfo errorCode tcl_platform}} continue\n"
        "    if {[catch {llength [set $name]}]} { puts \"$name\\x1f[set $name]\"; continue }\n"
        "    puts \"$name\\x1f[join [set $name] \\x1e]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"the flow's settings could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.split("\n"):
        if not line:
            continue
        name, _, text = line.partition("\x1f")
        values[name] = text.split("\x1e") if text else []
    return values


def setting_number(settings, name):
    if name not in settings or len(settings[name]) != 1:
        raise KeyError(f"the flow's settings have no {name}")
    return float(settings[name][0])


# GEOMETRY
def placed_box(component, macro):
    master, x, y, orientation = component
    if orientation in ("N", "S", "FN", "FS"):
        return (x, y, x + macro.width, y + macro.height)
    return (x, y, x + macro.height, y + macro.width)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]),
            min(first[3], second[3]) - max(first[1], second[1]))


def intersects(first, second):
    width, height = overlap(first, second)
    return width > 1e-6 and height > 1e-6


def clipped_area(box, window):
    width, height = overlap(box, window)
    return max(0.0, width) * max(0.0, height)


def core_box(design, sites):
    """The bounding box of the rows, which is the core."""
    if not design.rows:
        return design.die
    boxes = []
    for site, x, y, count_x, step_x in design.rows:
        width, height = sites.get(site, (step_x, 0.0))
        boxes.append((x, y, x + max(count_x * (step_x or width), width), y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def macro_pin_edge(macro):
    """The edge of the master (bottom, top, left, right) that holds its signal pins, or None."""
    rects = [rect for pin in macro.pins.values() if pin["use"] in ("SIGNAL", "CLOCK")
             for rect in pin["rects"]]
    if not rects:
        return None
    distances = {
        "bottom": max(rect[2] for rect in rects),
        "top": max(macro.height - rect[4] for rect in rects),
        "left": max(rect[3] for rect in rects),
        "right": max(macro.width - rect[1] for rect in rects),
    }
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= PIN_EDGE_TOLERANCE_UM else None


def facing(edge, orientation):
    """The die direction that a master's edge faces once placed."""
    outward = {"bottom": (0, -1), "top": (0, 1), "left": (-1, 0), "right": (1, 0)}[edge]
    x, y = turn_vector(*outward, orientation)
    return {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}[(round(x), round(y))]


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)


# REPORT
class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.used_pending = set()
        self.failed = 0
        self.passed = 0
        self.listed = 0

    def note(self, name, detail):
        print(f"NOTE  {name}: {detail}")

    def item(self, name, ok, detail):
        key = f"check_floorplan/{self.level}/{name}"
        if key in self.pending:
            self.used_pending.add(key)
            if ok:
                print(f"FAIL  {name}: {detail} (passes, so remove the pending row {key})")
                self.failed += 1
            else:
                print(f"OPEN  {name}: {detail} (pending: {self.pending[key]})")
                self.listed += 1
            return
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_pending(path):
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            rows[key] = reason.strip()
    return rows


# CHECKS
def check_utilization(report, design, macros):
    core = core_box(design, SITES)
    cell_area = 0.0
    blocked = 0.0
    missing = set()
    for name, component in design.components.items():
        macro = macros.get(component[0])
        if macro is None:
            missing.add(component[0])
            continue
        if macro.cell_class in ("CORE", "CORE ANTENNACELL"):
            cell_area += macro.width * macro.height
        elif macro.cell_class.startswith("BLOCK") and component[1] is not None:
            blocked += clipped_area(placed_box(component, macro), core)
    if missing:
        report.item("views", False, f"no LEF for {', '.join(sorted(missing)[:5])}")
        return None
    free = area(core) - blocked
    percent = 100.0 * cell_area / free if free > 0 else 0.0
    low = UTILIZATION_TARGET - UTILIZATION_FLOOR
    report.item("utilization", low <= percent <= UTILIZATION_TARGET,
                f"{percent:.1f}% ({cell_area:,.0f} um2 of cells over {free:,.0f} um2 of core less macros), "
                f"target {UTILIZATION_TARGET:.0f}%, placed figure at least {low:.0f}%")
    return cell_area


def check_flat_utilization(report, design, macros, block_designs):
    """All standard cells of every level over the top's die less every memory macro."""
    cells = 0.0
    memories = 0.0
    for name, component in design.components.items():
        macro = macros[component[0]]
        if component[1] is None:
            continue
        if component[0] in block_designs:
            block_cells, block_memories = block_designs[component[0]]
            cells += block_cells
            memories += block_memories
        elif macro.cell_class.startswith("BLOCK"):
            memories += area(placed_box(component, macro))
        elif macro.cell_class in ("CORE", "CORE ANTENNACELL"):
            cells += area(placed_box(component, macro))
    free = area(design.die) - memories
    percent = 100.0 * cells / free
    low = UTILIZATION_TARGET - UTILIZATION_FLOOR
    report.item("flat_utilization", low <= percent <= UTILIZATION_TARGET,
                f"{percent:.1f}% ({cells:,.0f} um2 of cells at every level over {free:,.0f} um2 of die "
                f"less memories), target {UTILIZATION_TARGET:.0f}%")


def block_figures(design, macros):
    cells = 0.0
    memories = 0.0
    for component in design.components.values():
        macro = macros.get(component[0])
        if macro is None:
            raise KeyError(f"a partition DEF holds {component[0]}, which has no LEF")
        if component[1] is None:
            continue
        if macro.cell_class.startswith("BLOCK"):
            memories += area(placed_box(component, macro))
        elif macro.cell_class in ("CORE", "CORE ANTENNACELL"):
            cells += area(placed_box(component, macro))
    return cells, memories


def cells_in(design, macros, zone):
    """Placed standard cells that reach into a box."""
    found = []
    for name, component in design.components.items():
        macro = macros[component[0]]
        if component[1] is None or macro.cell_class.startswith("BLOCK"):
            continue
        if intersects(placed_box(component, macro), zone):
            found.append(name)
    return sorted(found)


def check_macros(report, design, macros, settings, level, block_names):
    core = core_box(design, SITES)
    halo_x = setting_number(settings, "macro_halo_x")
    halo_y = setting_number(settings, "macro_halo_y")
    placed = []
    for name, component in sorted(design.components.items()):
        macro = macros[component[0]]
        if macro.cell_class.startswith("BLOCK"):
            if component[1] is None:
                report.item(f"macro/{name}", False, "not placed")
                continue
            placed.append((name, component, macro, placed_box(component, macro)))
    memories = [entry for entry in placed if entry[2].name not in block_names]
    if not placed:
        report.item("macros", False, "the layout holds no macro")
        return placed

    # keep-outs
    for name, component, macro, box in memories:
        zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        inside = cells_in(design, macros, zone)
        report.item(f"keepout/{name}", not inside,
                    f"{len(inside)} cells within the {halo_x:g} x {halo_y:g} um keep-out"
                    + (f", such as {inside[0]}" if inside else ""))

    # overlaps
    for first in range(len(placed)):
        for second in range(first + 1, len(placed)):
            if intersects(placed[first][3], placed[second][3]):
                report.item(f"overlap/{placed[first][0]}", False, f"overlaps {placed[second][0]}")

    # pin edges
    centre_x = (design.die[0] + design.die[2]) / 2
    for name, component, macro, box in memories:
        edge = macro_pin_edge(macro)
        if edge is None:
            report.item(f"orientation/{name}", False, f"{macro.name} has no single pin edge in its LEF")
            continue
        direction = facing(edge, component[3])
        depth = (halo_x if direction in ("east", "west") else halo_y) + PIN_EDGE_CLEARANCE_UM
        front = {
            "east": (box[2], box[1], box[2] + depth, box[3]),
            "west": (box[0] - depth, box[1], box[0], box[3]),
            "north": (box[0], box[3], box[2], box[3] + depth),
            "south": (box[0], box[1] - depth, box[2], box[1]),
        }[direction]
        blocked_by = [other for other, _, _, other_box in placed if other != name and intersects(other_box, front)]
        in_core = front[0] >= core[0] - 1e-6 and front[2] <= core[2] + 1e-6 \
            and front[1] >= core[1] - 1e-6 and front[3] <= core[3] + 1e-6
        ok = in_core and not blocked_by
        detail = f"{component[3]}, pins face {direction}"
        if not in_core:
            detail += f", the core edge is within {depth:g} um of them"
        if blocked_by:
            detail += f", {blocked_by[0]} is within {depth:g} um of them"
        if LEVELS[level]["pins_face_centre"]:
            wanted = "east" if (box[0] + box[2]) / 2 < centre_x else "west"
            ok = ok and direction == wanted
            detail += f" (the centre column is {wanted})"
        report.item(f"orientation/{name}", ok, detail)
    return placed


def check_outline(report, design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = width / height if height else 0.0
    report.item("outline/aspect", abs(ratio - TOP_ASPECT) <= TOP_ASPECT * TOP_ASPECT_TOLERANCE,
                f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 against {TOP_ASPECT}:1")
    report.item("outline/area", width * height / 1e6 <= OUTLINE_MAX_MM2,
                f"{width * height / 1e6:.3f} mm2, at most {OUTLINE_MAX_MM2:g}")


def check_blocks(report, design, macros, placed, block_names, settings):
    blocks = sorted([entry for entry in placed if entry[2].name in block_names], key=lambda entry: entry[3][0])
    if not blocks:
        report.item("partitions", False, "the top holds no hardened partition")
        return
    names = [entry[0] for entry in blocks]
    expected = sorted(names, key=lambda name: re.sub(r"\D", "", name).zfill(4))
    report.item("partition_order", names == expected, "west to east: " + ", ".join(names))
    for name, component, macro, box in blocks:
        report.item(f"partition_orientation/{name}", component[3] in ("N", "FN"),
                    f"{component[3]}, so its north pins face the die's north edge")
        report.item(f"partition_north/{name}", design.die[3] - box[3] <= PLAIN_CHANNEL_MAX_UM,
                    f"{design.die[3] - box[3]:.1f} um below the north edge")
    memories = [entry for entry in placed if entry[2].name not in block_names]
    for left, right in zip(blocks, blocks[1:]):
        gap = right[3][0] - left[3][2]
        channel = (left[3][2], min(left[3][1], right[3][1]), right[3][0], max(left[3][3], right[3][3]))
        holds = [entry[0] for entry in memories if intersects(entry[3], channel)]
        if holds:
            report.item(f"channel/{left[0]}-{right[0]}", True, f"{gap:.1f} um, holds {', '.join(holds)}")
        else:
            report.item(f"channel/{left[0]}-{right[0]}", gap <= PLAIN_CHANNEL_MAX_UM,
                        f"{gap:.1f} um plain channel, at most {PLAIN_CHANNEL_MAX_UM:g}")
    if "block_halo_x" not in settings or "block_halo_y" not in settings:
        report.note("keepout/partitions", "the flow sets no keep-out around the partitions, so none is judged")
        return
    halo_x = setting_number(settings, "block_halo_x")
    halo_y = setting_number(settings, "block_halo_y")
    for name, component, macro, box in blocks:
        zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        inside = cells_in(design, macros, zone)
        report.item(f"keepout/{name}", not inside,
                    f"{len(inside)} cells within the {halo_x:g} x {halo_y:g} um keep-out")


def pin_side(design, pin):
    if not pin["shapes"]:
        return None
    x0 = min(shape[1][0] for shape in pin["shapes"])
    y0 = min(shape[1][1] for shape in pin["shapes"])
    x1 = max(shape[1][2] for shape in pin["shapes"])
    y1 = max(shape[1][3] for shape in pin["shapes"])
    die = design.die
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= PIN_EDGE_TOLERANCE_UM else None


def check_pins(report, design, level, placed, block_names):
    sides = LEVELS[level]["sides"]
    signal_pins = {name: pin for name, pin in design.pins.items()
                   if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    wrong = {}
    unplanned = []
    for name, pin in sorted(signal_pins.items()):
        wanted = [side for side, patterns in sides.items() if matches(name, patterns)]
        if not wanted:
            unplanned.append(name)
            continue
        side = pin_side(design, pin)
        if side != wanted[0]:
            wrong[name] = side or "no edge"
    for side, patterns in sides.items():
        names = [name for name in signal_pins if matches(name, patterns)]
        bad = [name for name in names if name in wrong]
        report.item(f"pins/{side}", bool(names) and not bad,
                    f"{len(names) - len(bad)} of {len(names)} pins on the {side} edge"
                    + (f"; {bad[0]} is on {wrong[bad[0]]}" if bad else ""))
    report.item("pins/planned", not unplanned,
                f"{len(unplanned)} pins have no edge in the port table" + (f": {unplanned[0]}" if unplanned else ""))

    if level != "srr_top":
        return
    blocks = {entry[0].replace("\\", ""): entry[3] for entry in placed if entry[2].name in block_names}
    spans = {}
    for number in range(4):
        if f"u_part{number}" in blocks:
            box = blocks[f"u_part{number}"]
            spans[f"ts{number}_*"] = (box[0], box[2], f"above u_part{number}")
    if "u_part1" in blocks and "u_part2" in blocks:
        middle = (blocks["u_part1"][2], blocks["u_part2"][0], "in the middle channel")
        spans["tc_*"] = middle
        spans["pt_*"] = (middle[0], middle[1], "below the middle channel")
        spans["clk"] = spans["pt_*"]
        spans["rst_n"] = spans["pt_*"]
    for pattern, (low, high, where) in spans.items():
        names = [name for name in signal_pins if matches(name, [pattern])]
        outside = []
        for name in names:
            shapes = signal_pins[name]["shapes"]
            centre = (min(s[1][0] for s in shapes) + max(s[1][2] for s in shapes)) / 2 if shapes else None
            if centre is None or not low <= centre <= high:
                outside.append(name)
        report.item(f"pins/{pattern.rstrip('*_')}", bool(names) and not outside,
                    f"{len(names) - len(outside)} of {len(names)} pins {where}"
                    + (f"; {outside[0]} is not" if outside else ""))


def check_scan(report, design, macros, settings, level, block_names):
    expected = LEVELS[level]["scan_chains"]
    try:
        planned = int(setting_number(settings, "scan_chains"))
        report.item("scan/settings", planned == expected, f"the flow stitches {planned} chains, the plan {expected}")
    except KeyError as error:
        report.item("scan/settings", False, str(error))
    ports = set(design.pins)
    for name in LEVELS[level]["scan_ports"]:
        report.item(f"scan/port/{name}", name in ports, "present" if name in ports else "missing")
    inputs = sorted((name for name in ports if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    outputs = {name for name in ports if re.fullmatch(r"scan_out\[\d+\]", name)}
    report.item("scan/ports", len(inputs) == expected and len(outputs) == expected,
                f"{len(inputs)} scan_in and {len(outputs)} scan_out bits, {expected} chains planned")

    # connectivity
    sinks = {}
    net_of = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            key = (owner.replace("\\", ""), pin)
            sinks.setdefault(net, []).append(key)
            net_of[key] = net
    masters = {name.replace("\\", ""): component[0] for name, component in design.components.items()}

    def pins_of(instance):
        return macros[masters[instance]].pins

    def is_flop(instance):
        pins = pins_of(instance)
        return "CLK" in pins and "D" in pins and ("Q" in pins or "Q_N" in pins)

    def is_scan_flop(instance):
        return is_flop(instance) and "SCD" in pins_of(instance)

    def is_repeater(instance):
        pins = pins_of(instance)
        signals = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
        directions = sorted(pin["direction"] for pin in signals)
        return directions == ["INPUT", "OUTPUT"]

    def output_nets(instance):
        return [net_of[(instance, name)] for name, pin in pins_of(instance).items()
                if pin["direction"] == "OUTPUT" and (instance, name) in net_of]

    def next_links(net):
        """Scan flops, scan outputs and block scan inputs that a net reaches through repeaters."""
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in sinks.get(current, []):
                if owner == "PIN":
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append(("port", pin))
                elif masters.get(owner) in block_names:
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("block", owner, pin))
                elif owner in masters and pin == "SCD" and is_scan_flop(owner):
                    found.append(("flop", owner))
                elif owner in masters and is_repeater(owner) and pins_of(owner)[pin]["direction"] == "INPUT":
                    queue.extend(output_nets(owner))
        return found

    scan_flops = {name for name in masters if masters[name] in macros and is_scan_flop(name)}
    plain_flops = {name for name in masters if masters[name] in macros and is_flop(name) and name not in scan_flops}
    report.item("scan/full", not plain_flops and bool(scan_flops),
                f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan"
                + (f", such as {sorted(plain_flops)[0]}" if plain_flops else ""))

    on_chain = set()
    lengths = []
    problems = []
    first_stages = settings.get("synchronizer_first_stages") or SYNCHRONIZER_FIRST_STAGES
    for port in inputs:
        nets = [net_of[("PIN", port)]] if ("PIN", port) in net_of else []
        length = 0
        last = port
        problem = None
        while problem is None:
            links = [link for net in nets for link in next_links(net)]
            if len(links) != 1:
                problem = f"{port} {'forks' if links else 'stops'} after {last}"
                break
            kind, owner = links[0][0], links[0][1]
            if kind == "port":
                if matches(last, first_stages):
                    problem = f"{port} ends on {last}, a synchronizer's first stage"
                break
            if kind == "block":
                exit_pin = links[0][2].replace("scan_in", "scan_out")
                nets = [net_of[(owner, exit_pin)]] if (owner, exit_pin) in net_of else []
                last = f"{owner}/{exit_pin}"
            else:
                if owner in on_chain:
                    problem = f"{port} meets {owner} a second time"
                    break
                on_chain.add(owner)
                nets = output_nets(owner)
                last = owner
            length += 1
        if problem:
            problems.append(problem)
        else:
            lengths.append(length)
    loose = scan_flops - on_chain
    report.item("scan/chains", len(lengths) == expected and not problems,
                f"{len(lengths)} of {expected} chains run from scan_in to scan_out"
                + (f"; {problems[0]}" if problems else "")
                + (f"; lengths {min(lengths)} to {max(lengths)}" if lengths else ""))
    report.item("scan/stitched", not loose and bool(scan_flops),
                f"{len(scan_flops) - len(loose)} of {len(scan_flops)} scan flops on a chain"
                + (f", not {sorted(loose)[0]}" if loose else ""))


def layer_rank(layers, name):
    return layers.index(name) if name in layers else None


def check_layers(report, design, layers, settings, level):
    top_signal = LEVELS[level]["top_signal_layer"]
    top_supply = LEVELS[level]["top_supply_layer"]
    limit = layer_rank(layers, top_signal)
    supply_limit = layer_rank(layers, top_supply)

    # settings
    text = " ".join(settings.get("signal_layers", []))
    named = re.findall(r"(?:Metal\d|TopMetal\d)", text)
    if not named:
        report.item("layers/settings", False, "the flow's settings have no signal_layers")
    else:
        highest = max(named, key=lambda name: layer_rank(layers, name))
        report.item("layers/settings", layer_rank(layers, highest) <= limit,
                    f"the flow routes signals on {text}, up to {top_signal} allowed")

    # routed signal wires
    above = sorted(net for net, used in design.net_layers.items()
                   if any(layer_rank(layers, layer) is not None and layer_rank(layers, layer) > limit for layer in used))
    routed = len(design.net_layers)
    report.item("layers/wires", not above,
                f"{routed} routed nets, {len(above)} above {top_signal}" + (f", such as {above[0]}" if above else "")
                if routed else f"no routed signal wires yet, pins only")

    # signal pins
    high_pins = [name for name, pin in design.pins.items()
                 if not pin["special"] and pin["use"] not in ("POWER", "GROUND")
                 and any(layer_rank(layers, shape[0]) is not None and layer_rank(layers, shape[0]) > limit
                         for shape in pin["shapes"])]
    report.item("layers/pins", not high_pins,
                f"{len(high_pins)} signal pins above {top_signal}" + (f", such as {high_pins[0]}" if high_pins else ""))

    # supply
    supply_layers = {layer for _, layer, _ in design.special_shapes}
    above_supply = sorted(layer for layer in supply_layers
                          if layer_rank(layers, layer) is not None and layer_rank(layers, layer) > supply_limit)
    report.item("layers/supply", bool(supply_layers) and not above_supply and top_supply in supply_layers,
                f"supply wires on {', '.join(sorted(supply_layers, key=lambda name: layer_rank(layers, name) or 0)) or 'nothing'}"
                f", up to {top_supply} planned")
    pin_layer = LEVELS[level]["supply_pin_layer"]
    if pin_layer:
        supply_pins = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
        wrong = [name for name, pin in supply_pins.items() if not any(shape[0] == pin_layer for shape in pin["shapes"])]
        setting = " ".join(settings.get("grid_pin_layer", []))
        report.item("layers/supply_pins", bool(supply_pins) and not wrong and setting == pin_layer,
                    f"{len(supply_pins)} supply pins, {len(wrong)} without {pin_layer} shapes; "
                    f"the flow puts them on {setting or 'no layer'}")


def check_topmetal2(report, design, level):
    shapes = [box for _, layer, box in design.special_shapes if layer == "TopMetal2"]
    shapes += [shape[1] for pin in design.pins.values() for shape in pin["shapes"] if shape[0] == "TopMetal2"]
    if not shapes:
        if level == "srr_top":
            report.item("tm2_spacing", False, "no TopMetal2 shapes, so the top's grid is missing")
        else:
            report.item("tm2_spacing", True, "no TopMetal2 shapes at this level")
        return
    try:
        import klayout.db as kdb
    except ImportError:
        report.item("tm2_spacing", False, "the klayout module is missing, so the rule was not measured")
        return
    dbu = 0.001
    region = kdb.Region()
    for box in shapes:
        region.insert(kdb.Box(*(round(value / dbu) for value in box)))
    region.merge()
    half = round(TM2_WIDE_UM / 2 / dbu)
    wide = region.sized(-half).sized(half)
    # Shielding is off because every wide line also stands in the layer that it
    # is checked against, and that copy would shield it from its neighbours.
    markers = region.separation_check(wide, round(TM2_SPACE_UM / dbu), False, kdb.Metrics.Euclidian, None,
                                      round(TM2_RUN_UM / dbu) + 1, None, False)
    count = markers.count()
    first = ""
    if count:
        pair = next(iter(markers.each()))
        first = f", the first at ({pair.first.p1.x * dbu:.1f}, {pair.first.p1.y * dbu:.1f}) um"
    report.item("tm2_spacing", count == 0,
                f"{count} places where TopMetal2 lines wider than {TM2_WIDE_UM:g} um run side by side "
                f"over {TM2_RUN_UM:g} um closer than {TM2_SPACE_UM:g} um ({region.count()} merged shapes){first}")


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--views", help="the flow's Tcl list of kit views (tech_lef, cell_lef, macro_lef)")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a partition's")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block's own DEF, for the flat utilization")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    level = arguments.level
    print(f"check_floorplan {level}: {arguments.def_path}")
    report = Report(level, read_pending(arguments.pending))
    try:
        settings = read_settings(arguments.views, arguments.settings)
        layers = []
        macros = {}
        lefs = []
        if arguments.views:
            for name in ("tech_lef", "cell_lef", "macro_lef", "block_lef"):
                lefs += settings.get(name, [])
        lefs += arguments.lef
        if not lefs:
            raise RuntimeError("no LEF was given")
        design = read_def(arguments.def_path)
        block_designs = {}
        for entry in arguments.block:
            master, _, path = entry.partition("=")
            block_designs[master] = read_def(path)
        used = {component[0] for component in design.components.values()}
        for block in block_designs.values():
            used |= {component[0] for component in block.components.values()}
        for path in lefs:
            stem = os.path.splitext(os.path.basename(path))[0]
            if path in arguments.lef or stem in used or not stem.startswith("RM_") or stem in settings.get("blocks", []):
                read_lef(path, layers, macros, SITES)
        block_names = set(settings.get("blocks", []))
        unknown = sorted(name for name in block_names if name not in macros)
        if unknown:
            raise RuntimeError(f"no LEF for the hardened block {unknown[0]}")

        check_utilization(report, design, macros)
        if level == "srr_top":
            figures = {master: block_figures(block, macros) for master, block in block_designs.items()}
            if not figures:
                report.item("flat_utilization", False, "no partition DEF was given (--block srr_partition=DEF)")
            else:
                check_flat_utilization(report, design, macros, figures)
        placed = check_macros(report, design, macros, settings, level, block_names)
        if level == "srr_top":
            check_outline(report, design)
            check_blocks(report, design, macros, placed, block_names, settings)
        check_pins(report, design, level, placed, block_names)
        check_scan(report, design, macros, settings, level, block_names)
        check_layers(report, design, layers, settings, level)
        check_topmetal2(report, design, level)
    except (OSError, KeyError, ValueError, IndexError, RuntimeError) as error:
        report.item("run", False, f"the check could not run: {error}")

    unused = sorted(key for key in report.pending
                    if key.startswith(f"check_floorplan/{level}/") and key not in report.used_pending)
    for key in unused:
        print(f"FAIL  {key}: a pending row names an item that this run did not judge")
        report.failed += 1
    verdict = "FAIL" if report.failed else "PASS"
    print(f"check_floorplan {level}: {verdict}, {report.passed} items passed, {report.failed} failed, "
          f"{report.listed} pending")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
