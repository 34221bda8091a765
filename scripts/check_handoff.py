#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
results = []


def report(item, passed, detail=""):
    results.append((item, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {item}  {detail}".rstrip())


def compare_sets(item, expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    detail = f"{len(found)} {what}"
    if missing:
        detail += f"; missing {len(missing)}: {' '.join(missing[:8])}"
    if extra:
        detail += f"; extra {len(extra)}: {' '.join(extra[:8])}"
    report(item, not missing and not extra, detail)


def compare_maps(item, expected, found, what):
    wrong = sorted(name for name in expected if name in found and expected[name] != found[name])
    detail = f"{len(expected)} {what}"
    if wrong:
        detail += f"; differ {len(wrong)}: " + " ".join(f"{name}={found[name]}/{expected[name]}" for name in wrong[:6])
    report(item, not wrong, detail)


def bits(name, width):
    if width == 1 and "[" not in name:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


# LEF
def read_lef(path, level):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 3) for value in found.groups())))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


# DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        if not found:
            continue
        name = found.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pin = pins.setdefault(name, {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": [],
        })
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if not placed or placed.group(3) != "N":
                pin["shapes"].append((layer, None))
                continue
            px, py = float(placed.group(1)), float(placed.group(2))
            rect = (px + float(x1), py + float(y1), px + float(x2), py + float(y2))
            pin["shapes"].append((layer, tuple(round(value / units, 3) for value in rect)))
    for pin in pins.values():
        pin["shapes"].sort(key=str)
    return {"die": die, "pins": pins}


# LIBERTY
def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for token in re.finditer(r"([\w.]+)\s*\(([^)]*)\)\s*\{|\}|([\w.]+)\s*:\s*([^;]*);|([\w.]+)\s*\(([^)]*)\)\s*;", text):
        if token.group(1):
            group = {"type": token.group(1), "name": token.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"].setdefault(token.group(5), []).append(token.group(6))
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.strip('" ').split(",")]


def read_liberty(path, level):
    root = liberty_groups(path)
    library = root["groups"][0]
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            attributes = group["attributes"]
            indices = [numbers(attributes[key][0]) if key in attributes else None for key in ("index_1", "index_2")]
            variables = [attributes.get(key) for key in ("variable_1", "variable_2")]
            templates[group["name"]] = (variables, indices)
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["name"] == level]
    if not cells:
        raise ValueError(f"{path} has no cell {level}")
    pins, pg_pins = {}, set()

    def take(pin, direction):
        arcs = []
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            tables = {}
            for table in timing["groups"]:
                values = " ".join(table["attributes"].get("values", []))
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                variables, indices = templates.get(table["name"], ([None, None], [None, None]))
                indices = [numbers(table["attributes"][key][0]) if key in table["attributes"] else index
                           for key, index in zip(("index_1", "index_2"), indices)]
                tables[table["type"]] = (variables, indices, rows)
            arcs.append({
                "related": timing["attributes"].get("related_pin"),
                "type": timing["attributes"].get("timing_type", "combinational"),
                "early": "sdf_cond" in timing["attributes"],
                "tables": tables,
            })
        pins[pin["name"]] = {"direction": direction, "arcs": arcs}

    for group in cells[0]["groups"]:
        if group["type"] == "pg_pin":
            pg_pins.add(group["name"])
        elif group["type"] == "pin":
            take(group, group["attributes"].get("direction"))
        elif group["type"] == "bus":
            for member in (item for item in group["groups"] if item["type"] == "pin"):
                take(member, member["attributes"].get("direction", group["attributes"].get("direction")))
    return pins, pg_pins


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def table_value(table, transition, load):
    variables, indices, rows = table
    point = {"input_net_transition": transition, "related_pin_transition": transition,
             "constrained_pin_transition": transition, "total_output_net_capacitance": load}
    if indices[1] is None:
        return interpolate(indices[0], rows[0], point.get(variables[0], 0.0))
    column = [interpolate(indices[1], row, point.get(variables[1], 0.0)) for row in rows]
    return interpolate(indices[0], column, point.get(variables[0], 0.0))


def output_load(path):
    found = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", open(path).read(), re.M)
    if not found:
        raise ValueError(f"{path} sets no load on all outputs")
    return float(found.group(1))


# VERILOG
def verilog_ports(path, module):
    text = open(path).read()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path} has no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", found.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            width = int(msb) - int(lsb) + 1 if msb else 1
            ports[name] = (direction, width)
    return ports


def rtl_ports(path, level):
    modules = json.load(open(path))["modules"]
    if level not in modules:
        raise ValueError(f"{path} has no module {level}")
    ports = {name: (port["direction"], len(port["bits"])) for name, port in modules[level]["ports"].items()}
    if not ports:
        raise ValueError(f"{path} lists no ports")
    return ports


# SPEF
def read_spef(path):
    design, ports, units, total = None, {}, None, 0.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                units = line.split()[1:]
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                total += float(line.split()[2])
            elif section == "ports" and line.strip():
                fields = line.split()
                ports[fields[0]] = {"I": "input", "O": "output", "B": "inout"}.get(fields[1], fields[1])
    return {"design": design, "ports": ports, "c_unit": units, "capacitance": total}


# GDS
def read_gds(path, level, layer_map):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(level)
    labels = {}
    if cell is not None:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layer = layer_map.get((info.layer, info.datatype))
            if layer is None:
                continue
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, set()).add(layer)
    box = cell.dbbox() if cell is not None else None
    return tops, (box.left, box.bottom, box.right, box.top) if box else None, labels


def read_layer_map(path):
    labels = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            labels[(int(fields[2]), int(fields[3]))] = fields[1][:-4]
    return labels


# TIMING
def probes_of(pins, clock_pins):
    probes = []
    for name, pin in sorted(pins.items()):
        if name in clock_pins:
            continue
        kinds = set()
        for arc in pin["arcs"]:
            if arc["related"] not in clock_pins:
                continue
            kind = {"rising_edge": "output", "setup_rising": "setup", "recovery_rising": "setup",
                    "hold_rising": "hold", "removal_rising": "hold"}.get(arc["type"])
            if kind:
                kinds.add((arc["related"], kind))
        if not kinds:
            for clock_pin in clock_pins:
                kinds.add((clock_pin, "free_output" if pin["direction"] == "output" else "free_input"))
        probes.extend((name, clock_pin, kind) for clock_pin, kind in sorted(kinds))
    return probes


def liberty_figure(pin, clock_pin, kind, load):
    figures = []
    for arc in pin["arcs"]:
        if arc["related"] != clock_pin:
            continue
        if kind.startswith("output") and arc["type"] == "rising_edge" and arc["early"] == (kind == "output_early"):
            figures += [table_value(arc["tables"][key], 0.0, load) for key in ("cell_rise", "cell_fall") if key in arc["tables"]]
        if kind == "setup" and arc["type"] in ("setup_rising", "recovery_rising") or \
                kind == "hold" and arc["type"] in ("hold_rising", "removal_rising"):
            figures += [table_value(arc["tables"][key], 0.0, 0.0) for key in ("rise_constraint", "fall_constraint") if key in arc["tables"]]
    if not figures:
        return None
    return min(figures) if kind == "output_early" else max(figures)


def layout_environment(args, corner, block_libs=None, **extra):
    """The variables by which scripts/handoff_layout.tcl reads the level at one corner."""
    return dict(os.environ,
                HANDOFF_CORNER=corner,
                HANDOFF_TECH_VIEWS=args.tech_views,
                HANDOFF_BLOCK_LEFS=" ".join(args.block_lef),
                HANDOFF_BLOCK_LIBS=" ".join(lib.replace("CORNER", corner) for lib in
                                            (args.block_lib if block_libs is None else block_libs)),
                HANDOFF_DEF=args.def_file,
                HANDOFF_SPEF=os.path.join(args.handoff, f"{args.level}_{corner}.spef"),
                **extra)


def run_timing(args, mode, corner, probes_file, work):
    out = os.path.join(work, f"{args.level}_{mode}_{corner}.timing")
    environment = layout_environment(args, corner, block_libs=args.block_lib if mode == "func" else args.block_shift_lib,
                                     HANDOFF_SDC=standalone_sdc(args, mode, corner), HANDOFF_PROBES=probes_file,
                                     HANDOFF_FREE=" ".join(free_pins(args, mode)))
    with open(out, "w") as log:
        code = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", args.timing_script],
                               env=environment, stdout=log, stderr=subprocess.STDOUT)
    text = open(out).read()
    if code != 0 or "probes done" not in text:
        return None, out
    figures = {}
    for port, clock_pin, kind, value in re.findall(r"^probe (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        figures[(port, clock_pin, kind)] = None if value == "none" else float(value)
    return figures, out


# Pins that a mode's view leaves free of the case analysis in its SDC
def free_pins(args, mode):
    return [pin for entry in args.free_pin for entry_mode, pin in [entry.split(":", 1)] if entry_mode == mode]


# The functional views keep the names without a mode.
def view_name(level, mode, corner):
    return f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib"


def view_item(mode, corner):
    return corner if mode == "func" else f"{mode}/{corner}"


# STAND-ALONE CONSTRAINTS
ARRIVAL_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}")
DELAY_REFERENCE = re.compile(r"^\s*set_(?:input|output)_delay\b.*?-clock\s+(\S+)(?:\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\])?")


def standalone_sdc(args, mode, corner):
    name = f"{args.level}_{mode}_{corner}.sdc"
    for path in args.standalone_sdc:
        if os.path.basename(path) == name:
            return path
    return os.path.join(args.handoff, name)


def standalone_problems(text):
    lines = text.splitlines()
    problems = [] if lines and lines[0].startswith("# Generated by make handoff") else ["no first line naming its generator"]
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        if re.match(r"\s*source\b", line):
            problems.append(f"line {number} sources a file")
        if ARRIVAL_WORDS.search(line):
            problems.append(f"line {number} calls a clock-arrival procedure")
    return problems


def run_slacks(args, mode, corner, sdc, standalone):
    out = os.path.join(args.work, f"{args.level}_{mode}_{corner}.{'standalone' if standalone else 'flow'}.slacks")
    environment = layout_environment(args, corner, HANDOFF_SDC=sdc,
                                     HANDOFF_STANDALONE="1" if standalone else "0")
    with open(out, "w") as log:
        code = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", args.sdc_timing_script],
                               env=environment, stdout=log, stderr=subprocess.STDOUT)
    text = open(out).read()
    if code != 0 or "slacks done" not in text:
        return None, None, out
    slacks = {(port, kind): None if value == "none" else float(value)
              for port, kind, value in re.findall(r"^slack (\S+) (setup|hold) (\S+)$", text, re.M)}
    references = dict(re.findall(r"^reference (\S+) (\S+)$", text, re.M))
    return slacks, references, out


def check_standalone(args, mode, corner, flow, standalone):
    item = f"sdc/{mode}/{corner}"
    path = standalone_sdc(args, mode, corner)
    flow_slacks, references, flow_log = flow
    slacks, _, log = standalone

    # Reading alone
    if not os.path.exists(path):
        report(f"{item}/standalone", False, f"{path} is missing")
        return
    text = open(path).read()
    problems = standalone_problems(text)
    if slacks is None:
        problems.append(f"the session without the clock-arrival procedures did not finish, see {log}")
    report(f"{item}/standalone", not problems,
           f"{os.path.basename(path)} read without the clock-arrival procedures" if not problems else "; ".join(problems[:6]))
    if flow_slacks is None:
        report(f"{item}/references", False, f"the session with the flow's SDC did not finish, see {flow_log}")
        report(f"{item}/slacks", False, f"the session with the flow's SDC did not finish, see {flow_log}")
        return

    # Reference pins against the procedures' choice
    delays, wrong = 0, []
    for line in text.splitlines():
        found = DELAY_REFERENCE.match(line)
        if not found:
            continue
        delays += 1
        clock, pin = found.group(1), found.group(2) or "none"
        expected = references.get(clock)
        if pin != expected:
            wrong.append(f"{clock}: {pin} where the procedures pick {expected}")
    report(f"{item}/references", delays > 0 and not wrong,
           f"{delays} port delays, {' '.join(f'{clock} from {pin}' for clock, pin in sorted(references.items()))}"
           + (f"; {len(wrong)} differ: " + "; ".join(wrong[:3]) if wrong else ""))
    if slacks is None:
        report(f"{item}/slacks", False, f"the session without the clock-arrival procedures did not finish, see {log}")
        return

    # Port slacks against the flow's SDC
    worst, misses = 0.0, []
    for key in sorted(set(flow_slacks) | set(slacks)):
        expected, found = flow_slacks.get(key, "absent"), slacks.get(key, "absent")
        if isinstance(expected, float) and isinstance(found, float):
            worst = max(worst, abs(found - expected))
            if abs(found - expected) > args.sdc_tolerance:
                misses.append((abs(found - expected), f"{key[0]}:{key[1]}:{found - expected:+.4f}"))
        elif expected != found:
            misses.append((float("inf"), f"{key[0]}:{key[1]}:{'none' if found is None else found}"
                                          f"/{'none' if expected is None else expected}"))
    timed = sum(1 for value in flow_slacks.values() if value is not None)
    report(f"{item}/slacks", bool(flow_slacks) and not misses,
           f"{len(flow_slacks)} port checks, {timed} timed, worst difference {worst:.4f} ns"
           + (f"; {len(misses)} off by over {args.sdc_tolerance:.4f}, worst first: "
              + " ".join(text for _, text in sorted(misses, reverse=True)[:6]) if misses else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rtl-ports", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--tech-views", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--block-lib", action="append", default=[], help="with CORNER for the corner")
    parser.add_argument("--block-shift-lib", action="append", default=[],
                        help="the block's shift view, with CORNER for the corner")
    parser.add_argument("--free-pin", action="append", default=[],
                        help="MODE:PIN, a pin whose case analysis the mode's view leaves out")
    parser.add_argument("--liberty", action="append", default=[], help="in place of the hand-off Liberty of the same name")
    parser.add_argument("--timing-script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--lef", help="in place of the hand-off LEF")
    parser.add_argument("--flow-sdc-dir", required=True, help="the flow's SDCs, LEVEL_MODE.sdc")
    parser.add_argument("--sdc-timing-script", required=True)
    parser.add_argument("--standalone-sdc", action="append", default=[],
                        help="in place of the hand-off SDC of the same name")
    parser.add_argument("--sdc-tolerance", type=float, default=0.001, help="ns")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at a time")
    args = parser.parse_args()
    level, handoff = args.level, args.handoff
    os.makedirs(args.work, exist_ok=True)

    def view(suffix):
        return os.path.join(handoff, f"{level}{suffix}")

    try:
        lef = read_lef(args.lef or view(".lef"), level)
        layout = read_def(args.def_file)
        tops, box, labels = read_gds(view(".gds"), level, read_layer_map(args.layer_map))
        replaced = {os.path.basename(path): path for path in args.liberty}
        liberty = {(mode, corner): read_liberty(replaced.get(view_name(level, mode, corner),
                                                             os.path.join(handoff, view_name(level, mode, corner))), level)
                   for mode in MODES for corner in CORNERS}
        netlist = verilog_ports(view(".v"), level)
        netlist_pg = verilog_ports(view("_pg.v"), level)
        rtl = rtl_ports(args.rtl_ports, level)
        parasitics = {corner: read_spef(view(f"_{corner}.spef")) for corner in CORNERS}
        load = {mode: output_load(standalone_sdc(args, mode, "slow")) for mode in MODES}
    except (OSError, ValueError, AttributeError, ImportError) as error:
        report("read", False, str(error))
        return 1

    # ABSTRACT AGAINST LAYOUT
    width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    report("lef/size", lef["size"] == (round(width, 3), round(height, 3)) and lef["origin"] == (0.0, 0.0),
           f"LEF {lef['size']} at {lef['origin']}, DEF die {width:.3f} x {height:.3f}")
    compare_sets("lef/pins/names", layout["pins"], lef["pins"], "pins")
    report("lef/pins/count", len(lef["pins"]) == len(layout["pins"]),
           f"LEF {len(lef['pins'])}, DEF {len(layout['pins'])}")
    compare_maps("lef/pins/directions", {name: pin["direction"] for name, pin in layout["pins"].items()},
                 {name: pin["direction"] for name, pin in lef["pins"].items()}, "pins")
    signal_pins = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    compare_maps("lef/pins/shapes", {name: layout["pins"][name]["shapes"] for name in signal_pins},
                 {name: pin["shapes"] for name, pin in lef["pins"].items()}, "signal pins, layer and rectangle")

    # ABSTRACT AGAINST GDS
    report("gds/top_cell", tops == [level], f"top cells {' '.join(tops)}")
    report("gds/bbox", box is not None and tuple(round(value, 3) for value in box) == (0.0, 0.0) + tuple(lef["size"]),
           f"GDS {box}, LEF 0 0 {lef['size']}")
    compare_sets("gds/labels", lef["pins"], labels, "pin labels")
    compare_maps("gds/label_layers", {name: {shape[0] for shape in pin["shapes"]} for name, pin in lef["pins"].items()
                                      if pin["use"] not in ("POWER", "GROUND")},
                 labels, "signal pin labels")

    # LIBERTY AGAINST ABSTRACT AND NETLIST
    lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    netlist_bits = {bit: direction for name, (direction, width) in netlist.items() for bit in bits(name, width)}
    for mode in MODES:
        for corner in CORNERS:
            pins, pg_pins = liberty[(mode, corner)]
            item = f"lib/{view_item(mode, corner)}"
            compare_sets(f"{item}/pins", lef_signals, pins, "pins")
            compare_maps(f"{item}/directions", lef_signals, {name: pin["direction"] for name, pin in pins.items()}, "pins")
            compare_sets(f"{item}/pg_pins", lef_supplies, pg_pins, "supply pins")
            compare_sets(f"{item}/netlist_ports", netlist_bits, pins, "pins")

    # NETLISTS AGAINST RTL
    compare_sets("netlist/ports", rtl, netlist, "ports")
    compare_maps("netlist/widths", {name: width for name, (_, width) in rtl.items()},
                 {name: width for name, (_, width) in netlist.items()}, "ports")
    compare_maps("netlist/directions", {name: direction for name, (direction, _) in rtl.items()},
                 {name: direction for name, (direction, _) in netlist.items()}, "ports")
    supplies = {name: ("inout", 1) for name in lef_supplies}
    compare_maps("netlist_pg/ports", {**netlist, **supplies}, netlist_pg, "ports")
    compare_sets("netlist_pg/names", {**netlist, **supplies}, netlist_pg, "ports")

    # PARASITICS AGAINST NETLIST
    # The corners come from one extraction, with the capacitance scaled by
    # 1.12 at slow and 0.88 at fast.
    for corner in CORNERS:
        spef = parasitics[corner]
        report(f"spef/{corner}/design", spef["design"] == level and spef["c_unit"] == ["1", "PF"],
               f"design {spef['design']}, C_UNIT {' '.join(spef['c_unit'] or [])}")
        compare_maps(f"spef/{corner}/ports", netlist_bits, spef["ports"], "ports")
        compare_sets(f"spef/{corner}/port_names", netlist_bits, spef["ports"], "ports")
        ratio = spef["capacitance"] / parasitics["typ"]["capacitance"] if parasitics["typ"]["capacitance"] else 0.0
        expected = {"slow": 1.12, "typ": 1.0, "fast": 0.88}[corner]
        report(f"spef/{corner}/scale", abs(ratio - expected) < 0.001,
               f"total {spef['capacitance']:.3f} pF, {ratio:.4f} of typical")

    # LIBERTY AGAINST THE LEVEL'S OWN TIMING
    # Each mode's views are held to the level timed with that mode's clocks,
    # case analysis and load, the shift views through the blocks' shift views.
    probes = {}
    for mode in MODES:
        slow_pins = liberty[(mode, "slow")][0]
        clock_pins = sorted({arc["related"] for pin in slow_pins.values() for arc in pin["arcs"]
                             if arc["type"] in ("rising_edge", "setup_rising", "hold_rising")})
        probes[mode] = probes_of(slow_pins, clock_pins)
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]

    def timing_session(key):
        mode, corner = key
        probes_file = os.path.join(args.work, f"{level}_{mode}.probes.tcl")
        return run_timing(args, mode, corner, probes_file, args.work)

    for mode in MODES:
        with open(os.path.join(args.work, f"{level}_{mode}.probes.tcl"), "w") as handle:
            handle.write("set probes {\n" + "".join(f"    {{{port}}} {clock} {kind}\n" for port, clock, kind in probes[mode]) + "}\n")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        timings = dict(zip(sessions, pool.map(timing_session, sessions)))
    for mode, corner in sessions:
        item = f"timing/{view_item(mode, corner)}"
        figures, log = timings[(mode, corner)]
        if figures is None:
            report(item, False, f"the timing session did not finish, see {log}")
            continue
        pins = liberty[(mode, corner)][0]
        for group, kinds in (("outputs", ("output_late", "output_early")), ("setup", ("setup",)), ("hold", ("hold",))):
            worst, count, misses = 0.0, 0, []
            for port, clock_pin, kind in probes[mode]:
                for measured_kind in ("output_late", "output_early") if kind == "output" else (kind,):
                    if measured_kind not in kinds:
                        continue
                    modelled = liberty_figure(pins[port], clock_pin, measured_kind, load[mode])
                    measured = figures.get((port, clock_pin, measured_kind))
                    if modelled is None or measured is None:
                        misses.append((float("inf"), f"{port}:{clock_pin}:{measured_kind}:{'no path' if measured is None else 'no arc'}"))
                        continue
                    count += 1
                    difference = modelled - measured
                    if abs(difference) > abs(worst):
                        worst = difference
                    if abs(difference) > args.tolerance:
                        misses.append((abs(difference), f"{port}:{clock_pin}:{measured_kind}:{difference:+.3f}"))
            report(f"{item}/{group}", not misses,
                   f"{count} arcs, worst Liberty minus layout {worst:+.3f} ns"
                   + (f"; {len(misses)} off by over {args.tolerance:.3f}, worst first: "
                      + " ".join(text for _, text in sorted(misses, reverse=True)[:6]) if misses else ""))
        free = [port for port, clock_pin, kind in probes[mode]
                if kind.startswith("free") and figures.get((port, clock_pin, "free")) is not None]
        report(f"{item}/missing_arcs", not free,
               f"{sum(1 for probe in probes[mode] if probe[2].startswith('free'))} ports without arcs"
               + (f"; timed in the layout: {' '.join(free[:8])}" if free else ""))

    # STAND-ALONE CONSTRAINTS AGAINST THE FLOW'S
    # Each hand-off SDC must time every port as the flow's SDC does with the
    # clock-arrival procedures, at the same corner on the same layout.
    sessions = [(mode, corner, standalone) for mode in MODES for corner in CORNERS for standalone in (False, True)]

    def session(key):
        mode, corner, standalone = key
        sdc = standalone_sdc(args, mode, corner) if standalone else \
            os.path.join(args.flow_sdc_dir, f"{level}_{mode}.sdc")
        return run_slacks(args, mode, corner, sdc, standalone)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        slack_runs = dict(zip(sessions, pool.map(session, sessions)))
    for mode in MODES:
        for corner in CORNERS:
            check_standalone(args, mode, corner, slack_runs[(mode, corner, False)], slack_runs[(mode, corner, True)])

    failed = sum(1 for _, passed in results if not passed)
    print(f"check_handoff {level}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
