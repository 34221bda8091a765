#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

EDGE_TOLERANCE = 2.0  # um from the die edge
# Cells that a chain passes through, with their output pin
THROUGH_CELLS = {"buf": "X", "dlygate": "X", "inv": "Y"}


# DEF PINS
def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = []
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        use = re.search(r"\+ USE (\w+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
            box = (x + float(x1) / units, y + float(y1) / units, x + float(x2) / units, y + float(y2) / units)
            pins.append({"name": found.group(1), "direction": direction,
                         "use": use.group(1) if use else "SIGNAL", "layer": layer, "box": box})
    return die, pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE:
        return "over the block", None
    return edge, (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if re.match(r"s_axi_(aw|w|b)", base):
        return "s_axi_aw*, s_axi_w*, s_axi_b*"
    if re.match(r"s_axi_(ar|r)", base):
        return "s_axi_ar*, s_axi_r*"
    found = re.match(r"(ts\d)_", base)
    if found:
        return f"{found.group(1)}_pixel, {found.group(1)}_code, {found.group(1)}_valid"
    if base.startswith("tc_"):
        return "tc_zone_start, tc_zone, tc_subphase, tc_shot"
    if base.startswith("pt_"):
        return "pt_valid, pt_data, pt_ready"
    return base


def pin_rows(die, pins):
    groups = defaultdict(lambda: {"bits": set(), "positions": [], "directions": set()})
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, position = edge_of(pin["box"], die)
        group = groups[(edge, pin["layer"], group_of(pin["name"]))]
        group["bits"].add(pin["name"])
        group["positions"].append(position)
        group["directions"].add(pin["direction"])
    order = {"north": 0, "west": 1, "south": 2, "east": 3, "over the block": 4}
    rows = []
    for (edge, layer, name), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["positions"]), item[0][1])):
        low, high = min(group["positions"]), max(group["positions"])
        span = f"{low:,.2f}" if low == high else f"{low:,.2f} to {high:,.2f}"
        rows.append((f"``{name}``" if "," not in name else ", ".join(f"``{part}``" for part in name.split(", ")),
                     edge, layer, str(len(group["bits"])), "/".join(sorted(group["directions"])), span))
    return rows


def supply_rows(die, pins):
    shapes = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            shapes[(pin["name"], pin["layer"])].append(pin["box"])
    rows = []
    for (name, layer), boxes in sorted(shapes.items()):
        across = [box for box in boxes if box[2] - box[0] > 0.95 * (die[2] - die[0])]
        widths = sorted({round(box[3] - box[1], 2) for box in boxes})
        rows.append((f"``{name}``", layer, str(len(across)), str(len(boxes) - len(across)),
                     ", ".join(f"{width:g}" for width in widths)))
    return rows


# LEF OBSTRUCTIONS
def obstruction_rows(path, level, die):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S).group(1)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro, re.M | re.S)
    if not obstructions:
        return []
    boxes = defaultdict(list)
    layer = None
    for line in obstructions.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if found:
            boxes[layer].append(tuple(float(value) for value in found.groups()))
    import klayout.db as db
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    rows = []
    for layer, rects in boxes.items():
        region = db.Region([db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000)) for x1, y1, x2, y2 in rects])
        region.merge()
        share = region.area() / 1e6 / die_area
        rows.append((layer, str(len(rects)), f"{100 * share:.1f}%"))
    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return sorted(rows, key=lambda row: layer_order.index(row[0]) if row[0] in layer_order else 99)


# SCAN CHAINS
def read_netlist(path, module):
    text = open(path).read()
    body = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S).group(1)
    token = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    instances = []
    for cell, name, connections in re.findall(rf"^\s*(\w+)\s+({token})\s*\((.*?)\);", body, re.M | re.S):
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = re.findall(token, expression)
            if expression.strip().startswith("{"):
                pins[pin] = [net.strip() for net in nets]
            else:
                pins[pin] = [expression.strip()]
        instances.append((cell, name.strip(), pins))
    return instances


def chains(instances, block_lengths, ports):
    sinks = defaultdict(list)
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                sinks[net].append((cell, name, pin, len(nets) - 1 - index, pins))
    lengths = []
    for start in ports:
        net, flops, blocks, seen = start, 0, [], set()
        while True:
            if net in seen:
                raise ValueError(f"chain from {start} loops at {net}")
            seen.add(net)
            frontier, nexts = [net], []
            while frontier:
                current = frontier.pop()
                for cell, name, pin, bit, pins in sinks.get(current, []):
                    kind = re.match(r"sg13g2_([a-z]+)", cell)
                    if kind and kind.group(1) in THROUGH_CELLS and pin == "A":
                        frontier.append(pins[THROUGH_CELLS[kind.group(1)]][0])
                    elif pin == "SCD":
                        nexts.append(("flop", pins["Q"][0], name))
                    elif cell in block_lengths and pin == "scan_in":
                        nexts.append(("block", pins["scan_out"][len(pins["scan_out"]) - 1 - bit], f"{name}/scan_in[{bit}]"))
                if re.fullmatch(r"scan_out\[\d+\]", current):
                    nexts.append(("end", current, current))
            if len(nexts) != 1:
                raise ValueError(f"chain from {start}: {len(nexts)} next stages after {net}")
            kind, net, name = nexts[0]
            if kind == "end":
                lengths.append((start, name, flops, blocks))
                break
            if kind == "flop":
                flops += 1
            else:
                block, bit = name.split("/scan_in[")
                blocks.append((block, int(bit[:-1]), block_lengths[[cell for cell, instance, _ in instances if instance == block][0]][int(bit[:-1])]))
    return lengths


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--output", required=True, help="folder")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    partition = read_netlist(args.block_netlist, "srr_partition")
    partition_chains = chains(partition, {}, [f"scan_in[{index}]" for index in range(4)])
    top = read_netlist(args.netlist, "srr_top")
    top_chains = chains(top, {"srr_partition": [flops for _, _, flops, _ in partition_chains]},
                        [f"scan_in[{index}]" for index in range(20)])

    chain_rows = []
    for start, end, flops, blocks in top_chains:
        through = ", ".join(f"``{block}`` ``scan_in[{bit}]`` ({length:,})" for block, bit, length in blocks) or "none"
        total = flops + sum(length for _, _, length in blocks)
        chain_rows.append((f"``{start}``", f"``{end}``", through, f"{flops:,}", f"{total:,}"))

    header = [
        ".. Generated by scripts/integration_tables.py (make integration-tables) from the routed",
        "   DEF, the abstract and the final netlists. Do not edit.",
        "",
    ]
    pages = {
        "srr_top_pins.inc": table(("Pins", "Edge", "Layer", "Bits", "Direction", "Position (um)"),
                                  pin_rows(die, pins), (34, 10, 10, 7, 12, 27)),
        "srr_top_supply_pins.inc": table(("Net", "Layer", "East-west straps across the outline",
                                          "Shorter pieces", "Width (um)"),
                                         supply_rows(die, pins), (12, 14, 34, 20, 20)),
        "srr_top_obstructions.inc": table(("Layer", "Rectangles", "Share of the outline"),
                                          obstruction_rows(args.lef, "srr_top", die), (30, 30, 40)),
        "srr_top_scan_chains.inc": table(("In", "Out", "Partition chain (flops)", "Top flops", "Length"),
                                         chain_rows, (14, 14, 40, 14, 18))
        + "\nThe partition's chains hold " + ", ".join(f"{flops:,}" for _, _, flops, _ in partition_chains)
        + " flops (``scan_in[0]`` to ``scan_in[3]``).\n",
    }
    for name, body in pages.items():
        with open(os.path.join(args.output, name), "w") as handle:
            handle.write("\n".join(header) + "\n" + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
