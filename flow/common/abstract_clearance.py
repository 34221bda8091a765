import argparse
import sys

import klayout.db as kdb


def fail(text):
    print(f"abstract_clearance: {text}")
    sys.exit(1)


def microns(value, units):
    return round(float(value) * units)


# TECHNOLOGY
# Least spacing and the wide-metal spacing table of each routing layer.
def spacing_rules(path, units):
    rules = {}
    layer = None
    table = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            rules[layer] = {"routing": False, "spacing": None, "lengths": [0], "rows": []}
            continue
        if layer is None:
            continue
        if words[0] == "END" and words[1:2] == [layer]:
            layer = None
            table = None
            continue
        rule = rules[layer]
        if words[:2] == ["TYPE", "ROUTING"]:
            rule["routing"] = True
        elif words[0] == "SPACING" and len(words) >= 2 and rule["spacing"] is None:
            rule["spacing"] = microns(words[1], units)
        elif words[0] == "SPACINGTABLE":
            table = True
        elif table and words[0] == "PARALLELRUNLENGTH":
            rule["lengths"] = [microns(value, units) for value in words[1:] if value != ";"]
        elif table and words[0] == "WIDTH":
            values = [microns(value, units) for value in words[1:] if value != ";"]
            rule["rows"].append((values[0], values[1:]))
            if ";" in words:
                table = None
    for name, rule in rules.items():
        if rule["routing"] and rule["spacing"] is None and rule["rows"]:
            rule["spacing"] = rule["rows"][0][1][0]
    return rules


def run_spacing(rule, width, run):
    """Spacing that the table asks between a shape of this width and another
    one beside it over this parallel run."""
    if not rule["rows"]:
        return rule["spacing"]
    spacing = rule["spacing"]
    for row_width, values in rule["rows"]:
        if width < row_width:
            break
        for length, value in zip(rule["lengths"], values):
            if run > length or length == 0:
                spacing = max(spacing, value)
    return spacing


# ABSTRACT
def read_abstract(path, units):
    with open(path) as handle:
        lines = handle.read().split("\n")
    pins = {}
    die = None
    start = end = None
    section = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            die = kdb.Box(0, 0, microns(words[1], units), microns(words[3], units))
        elif words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
            start = index
        elif words == ["END"] and section == "obs":
            end = index
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            box = kdb.Box(*[microns(value, units) for value in words[1:5]])
            pins.setdefault(layer, []).append(box)
        elif words[0] == "VIA" and section in ("pin", "obs"):
            fail(f"{path}: a VIA in a pin or obstruction is not handled")
    if die is None or start is None or end is None:
        fail(f"{path}: no SIZE or no OBS section")

    obstructions = {}
    order = []
    for line in lines[start + 1:end]:
        words = line.split()
        if words[0] == "LAYER":
            layer = words[1]
            order.append(layer)
            obstructions[layer] = kdb.Region()
        elif words[0] == "RECT":
            obstructions[layer].insert(kdb.Box(*[microns(value, units) for value in words[1:5]]))
        else:
            fail(f"{path}: unexpected line in OBS: {line.strip()}")
    return lines, start, end, die, pins, obstructions, order


# LAYOUT
# Drawing layer of each metal in the GDS, from the platform's layer map.
def drawing_layers(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and "NET" in words[1].split(","):
                layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = 1000
    rules = spacing_rules(args.tech_lef, units)
    lines, start, end, die, pins, obstructions, order = read_abstract(args.lef, units)
    gds_layers = drawing_layers(args.layer_map)
    layout = kdb.Layout()
    layout.read(args.gds)
    if round(layout.dbu * units) != 1:
        fail(f"{args.gds}: database unit {layout.dbu} um")
    cell = layout.cell(args.topcell)
    if cell is None:
        fail(f"{args.gds}: no cell {args.topcell}")

    body = []
    for layer in order:
        if layer not in rules or not rules[layer]["routing"]:
            fail(f"{layer} is not a routing layer of the technology")
        rule = rules[layer]
        region = obstructions[layer].merged()
        before = region.area()

        # WIDE METAL
        # The level above keeps only the least spacing from an obstruction,
        # so the obstruction is grown around each part of the block's metal
        # that is wider than a row of the table, by what that row asks over
        # the least spacing. The width is read from the layout, because the
        # merged obstruction is far wider than the metal under it.
        if rule["rows"]:
            if layer not in gds_layers:
                fail(f"{layer} has no drawing layer in {args.layer_map}")
            index = layout.find_layer(*gds_layers[layer])
            if index is None:
                fail(f"{args.gds} has no {layer}, though the abstract obstructs it")
            metal = kdb.Region(cell.begin_shapes_rec(index)).merged()
            grown = region.dup()
            for row_width, values in rule["rows"]:
                extra = max(values) - rule["spacing"]
                if row_width == 0 or extra <= 0:
                    continue
                half = row_width // 2
                grown += metal.sized(-half).sized(half).sized(extra)
            region = grown.merged() & kdb.Region(die)

        # PIN CLEARANCE
        # Each pin shape is cleared by the spacing that the widest metal asks
        # over the pin's own length. Only the pin's own wire lies in that
        # clearance, since other metal keeps at least that far from the pin.
        clearance = kdb.Region()
        for box in pins.get(layer, []):
            run = max(box.width(), box.height())
            clearance.insert(box.enlarged(run_spacing(rule, 1 << 30, run)))
        region -= clearance

        body.append(f"    LAYER {layer} ;")
        for polygon in region.merged().each():
            for piece in polygon.decompose_trapezoids(0):
                box = piece.bbox()
                if piece.area() != box.area():
                    fail(f"{layer}: a piece that is not a rectangle at {box}")
                corners = [box.left, box.bottom, box.right, box.top]
                body.append("     RECT  " + " ".join(f"{value / units:.3f}".rstrip("0").rstrip(".") for value in corners) + " ;")
        print(f"abstract_clearance: {layer}: {len(pins.get(layer, []))} pins cleared, "
              f"obstructed area {before / units ** 2:.1f} -> {region.area() / units ** 2:.1f} um2")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))


main()
