#!/usr/bin/env python3
# Writes the floorplan check's DEF cases: a good one for each level, and bad
# ones that each differ from it in one thing.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
ROW_HEIGHT = 4
CELL_WIDTH = {"FP_SDFF": 8, "FP_DFF": 8, "FP_BUF": 2, "FP_LOGIC": 20, "FP_WIDE": 100}
MACRO_SIZE = {"FP_RAM": (30, 10), "srr_partition": (100, 80)}


def dbu(value):
    return int(round(value * UNITS))


def footprint(master, x, y, orientation):
    if master in MACRO_SIZE:
        width, height = MACRO_SIZE[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
    else:
        width, height = CELL_WIDTH[master], ROW_HEIGHT
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Case:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.components = []     # (name, master, x, y, orientation)
        self.pins = []           # (name, direction, layer, x, y)
        self.nets = {}           # name -> [(instance or PIN, pin)]
        self.routes = {}         # net -> [(layer, x0, y0, x1, y1)]
        self.special = []        # (net, layer, width, x0, y0, x1, y1)

    def add(self, name, master, x, y, orientation="N"):
        self.components.append((name, master, x, y, orientation))

    def connect(self, net, *pins):
        self.nets.setdefault(net, []).extend(pins)

    def fill_logic(self, area, keep_out, master="FP_LOGIC"):
        """Places logic cells row by row outside the boxes in keep_out until area is reached."""
        width = CELL_WIDTH[master]
        boxes = [footprint(other, x, y, orientation) for _, other, x, y, orientation in self.components]
        placed = sum(CELL_WIDTH.get(other, 0) * ROW_HEIGHT for _, other, _, _, _ in self.components)
        number = 0
        for row in range(int(self.height // ROW_HEIGHT)):
            x = 0
            while x + width <= self.width and placed < area:
                box = (x, row * ROW_HEIGHT, x + width, row * ROW_HEIGHT + ROW_HEIGHT)
                if any(overlaps(box, other) for other in boxes + keep_out):
                    x += 1
                    continue
                self.add(f"logic_{number}", master, x, row * ROW_HEIGHT)
                boxes.append(box)
                placed += width * ROW_HEIGHT
                number += 1
                x += width

    def text(self):
        lines = [f"# Written by fp_cases.py: {self.name}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
                 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;"]
        for row in range(int(self.height // ROW_HEIGHT)):
            orientation = "N" if row % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{row} FpSite 0 {dbu(row * ROW_HEIGHT)} {orientation} "
                         f"DO {self.width} BY 1 STEP {UNITS} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orientation in self.components:
            lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orientation} ;")
        lines.append("END COMPONENTS")
        supply = [("VDD", "POWER"), ("VSS", "GROUND")]
        lines.append(f"PINS {len(self.pins) + len(supply)} ;")
        for name, direction, layer, x, y in self.pins:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER {layer} ( -250 -250 ) ( 250 250 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        for net, use in supply:
            shapes = [entry for entry in self.special if entry[0] == net and entry[1].startswith("TopMetal")]
            lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
            layer, width, x0, y0, x1, y1 = shapes[0][1:]
            if x0 == x1:
                box = f"( {dbu(-width / 2)} 0 ) ( {dbu(width / 2)} {dbu(y1 - y0)} )"
            else:
                box = f"( 0 {dbu(-width / 2)} ) ( {dbu(x1 - x0)} {dbu(width / 2)} )"
            lines.append(f"      + PORT + LAYER {layer} {box} + FIXED ( {dbu(x0)} {dbu(y0)} ) N ;")
        lines.append("END PINS")
        lines.append(f"SPECIALNETS {len(supply)} ;")
        for net, use in supply:
            lines.append(f"    - {net} ( * {net} ) + USE {use}")
            first = True
            for _, layer, width, x0, y0, x1, y1 in (entry for entry in self.special if entry[0] == net):
                keyword = "+ ROUTED" if first else "NEW"
                lines.append(f"      {keyword} {layer} {dbu(width)} + SHAPE STRIPE ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} )")
                first = False
            lines.append("      ;")
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, pins in self.nets.items():
            connections = " ".join(f"( {owner} {pin} )" for owner, pin in pins)
            routes = self.routes.get(net, [])
            if not routes:
                lines.append(f"    - {net} {connections} + USE SIGNAL ;")
                continue
            lines.append(f"    - {net} {connections} + USE SIGNAL")
            for number, (layer, x0, y0, x1, y1) in enumerate(routes):
                keyword = "+ ROUTED" if number == 0 else "NEW"
                lines.append(f"      {keyword} {layer} ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} )")
            lines.append("      ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


# PARTITION
def partition(change=None):
    case = Case("srr_partition", 100, 80)
    west, east = "W", "E"
    if change == "orientation":
        west = "E"
    case.add("u_hist0.u_sram.u_sram", "FP_RAM", 0, 44, west)
    case.add("u_hist1.u_sram.u_sram", "FP_RAM", 0, 8, "W")
    case.add("u_hist2.u_sram.u_sram", "FP_RAM", 90, 44, east)
    case.add("u_hist3.u_sram.u_sram", "FP_RAM", 90, 8, "E")
    keep_out = [(0, 7, 13, 39), (0, 43, 13, 75), (87, 7, 100, 39), (87, 43, 100, 75)]

    # pins
    north = [("ts_valid", "INPUT", 40), ("tc_shot", "INPUT", 60)]
    south = [("clk", "INPUT", 20), ("rst_n", "INPUT", 22), ("scan_en", "INPUT", 24), ("res_valid", "OUTPUT", 70)]
    south += [(f"scan_in[{bit}]", "INPUT", 30 + 2 * bit) for bit in range(4)]
    south += [(f"scan_out[{bit}]", "OUTPUT", 50 + 2 * bit) for bit in range(4)]
    if change == "pins":
        north, south = north[1:], south + [("ts_valid", "INPUT", 80)]
    case.pins += [(name, direction, "Metal4", x, 80) for name, direction, x in north]
    case.pins += [(name, direction, "Metal4", x, 0) for name, direction, x in south]

    # scan chains, two flops each, with a repeater ahead of the first chain
    flops = []
    for chain in range(4):
        for link in range(2):
            name = f"chain{chain}_flop{link}"
            master = "FP_DFF" if change == "scan_full" and chain == 3 and link == 1 else "FP_SDFF"
            case.add(name, master, 14 + 10 * chain, 4 * (link + 2))
            flops.append(name)
            case.connect("clk", (name, "CLK"))
            case.connect("rst_n", (name, "RESET_B"))
            if master == "FP_SDFF":
                case.connect("scan_en", (name, "SCE"))
    case.connect("clk", ("PIN", "clk"))
    case.connect("rst_n", ("PIN", "rst_n"))
    case.connect("scan_en", ("PIN", "scan_en"))
    case.add("scan_repeater", "FP_BUF", 60, 8)
    case.connect("scan_in[0]", ("PIN", "scan_in[0]"), ("scan_repeater", "A"))
    case.connect("scan_in0_buffered", ("scan_repeater", "X"), ("chain0_flop0", "SCD"))
    for chain in range(1, 4):
        case.connect(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (f"chain{chain}_flop0", "SCD"))
    for chain in range(4):
        last = "D" if change == "scan_full" and chain == 3 else "SCD"
        if not (change == "scan_chains" and chain == 2):
            case.connect(f"chain{chain}_q0", (f"chain{chain}_flop0", "Q"), (f"chain{chain}_flop1", last))
        case.connect(f"scan_out[{chain}]", (f"chain{chain}_flop1", "Q"), ("PIN", f"scan_out[{chain}]"))
    case.connect("ts_valid", ("PIN", "ts_valid"), ("chain0_flop0", "D"))
    case.routes["ts_valid"] = [("Metal2", 40, 80, 40, 12), ("Metal3", 40, 12, 15, 12)]
    if change == "layers_wires":
        case.routes["ts_valid"].append(("TopMetal1", 40, 12, 40, 30))

    # supply
    for net, x in (("VDD", 30), ("VSS", 70)):
        case.special.append((net, "TopMetal1", 5, x, 0, x, 80))
        case.special.append((net, "Metal1", 0.4, 0, 0 if net == "VSS" else 4, 100, 0 if net == "VSS" else 4))
    if change == "layers_supply":
        case.special.append(("VDD", "TopMetal2", 6, 0, 40, 100, 40))

    area = 4080 if change != "utilization" else 2400
    if change == "keepout":
        case.add("logic_in_halo", "FP_LOGIC", 12, 20)
        area -= 80
    case.fill_logic(area, keep_out)
    return case


# TOP
def top(change=None):
    case = Case("srr_top", 470, 470 / 2.2)
    height = case.height
    xs = [5, 110, 260, 365]
    if change == "channel":
        xs[3] = 405
    for number, x in enumerate(xs):
        case.add(f"u_part{number}", "srr_partition", x, height - 85)
    case.add("u_window.u_first.u_sram", "FP_RAM", 213, height - 40, "W")
    case.add("u_window.u_second.u_sram", "FP_RAM", 213, height - 75, "W")
    keep_out = [(0, height - 86, 470, height)]

    # pins
    pins = [(f"ts{number}_valid", "INPUT", "Metal4", xs[number] + 50, height) for number in range(4)]
    tc_x = 240 if change != "pins_tc" else 300
    pins += [("ts_ready", "OUTPUT", "Metal4", 236, height), ("tc_shot", "INPUT", "Metal4", tc_x, height)]
    pins += [("clk", "INPUT", "Metal4", 222, 0), ("rst_n", "INPUT", "Metal4", 224, 0),
             ("pt_valid", "OUTPUT", "Metal4", 230, 0), ("pt_ready", "INPUT", "Metal4", 232, 0)]
    pins += [("scan_en", "INPUT", "Metal4", 10, 0), ("scan_mode", "INPUT", "Metal4", 12, 0)]
    pins += [(f"scan_in[{bit}]", "INPUT", "Metal4", 20 + 4 * bit, 0) for bit in range(20)]
    pins += [(f"scan_out[{bit}]", "OUTPUT", "Metal4", 22 + 4 * bit, 0) for bit in range(20)]
    pins += [("axi_clk", "INPUT", "Metal3", 0, 5), ("axi_rst_n", "INPUT", "Metal3", 0, 8),
             ("s_axi_awvalid", "INPUT", "Metal3", 0, 11), ("s_axi_awready", "OUTPUT", "Metal3", 0, 14)]
    case.pins += pins

    # scan: sixteen chains through the partitions, four through top flops
    for number in range(4):
        case.connect(f"ts{number}_valid", ("PIN", f"ts{number}_valid"), (f"u_part{number}", "ts_valid"))
        for bit in range(4):
            chain = 4 * number + bit
            case.connect(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (f"u_part{number}", f"scan_in[{bit}]"))
            case.connect(f"scan_out[{chain}]", (f"u_part{number}", f"scan_out[{bit}]"), ("PIN", f"scan_out[{chain}]"))
    for chain in range(16, 20):
        name = f"chain{chain}_flop"
        if change == "scan_chains" and chain == 19:
            name = "u_core_reset.meta_n"
        case.add(name, "FP_SDFF", 100 + 10 * (chain - 16), 4)
        case.connect(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (name, "SCD"))
        case.connect(f"scan_out[{chain}]", (name, "Q"), ("PIN", f"scan_out[{chain}]"))
        case.connect("clk", (name, "CLK"))
        case.connect("scan_en", (name, "SCE"))
    case.connect("clk", ("PIN", "clk"))
    case.connect("scan_en", ("PIN", "scan_en"))

    # supply: TopMetal2 straps 14 um apart, and two 3 um apart in the bad case
    for net, y in (("VDD", 30), ("VSS", 50)):
        case.special.append((net, "TopMetal2", 6, 0, y, 470, y))
        case.special.append((net, "Metal1", 0.4, 0, 0 if net == "VSS" else 4, 470, 0 if net == "VSS" else 4))
    if change == "tm2_spacing":
        case.special.append(("VDD", "TopMetal2", 6, 0, 39, 470, 39))

    case.fill_logic(40200, keep_out, "FP_WIDE")
    return case


CASES = {
    "fp_good_srr_partition.def": partition(),
    "fp_good_srr_top.def": top(),
    "fp_bad_srr_partition.utilization.def": partition("utilization"),
    "fp_bad_srr_partition.keepout.def": partition("keepout"),
    "fp_bad_srr_partition.orientation.def": partition("orientation"),
    "fp_bad_srr_partition.pins+north.def": partition("pins"),
    "fp_bad_srr_partition.scan+chains.def": partition("scan_chains"),
    "fp_bad_srr_partition.scan+full.def": partition("scan_full"),
    "fp_bad_srr_partition.layers+wires.def": partition("layers_wires"),
    "fp_bad_srr_partition.layers+supply.def": partition("layers_supply"),
    "fp_bad_srr_top.tm2_spacing.def": top("tm2_spacing"),
    "fp_bad_srr_top.channel.def": top("channel"),
    "fp_bad_srr_top.scan+chains.def": top("scan_chains"),
    "fp_bad_srr_top.pins+tc.def": top("pins_tc"),
}

if __name__ == "__main__":
    for file_name, case in CASES.items():
        with open(os.path.join(HERE, file_name), "w") as handle:
            handle.write(case.text())
