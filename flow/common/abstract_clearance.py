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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = 1000
    rules = spacing_rules(args.tech_lef, units)
    lines, start, end, die, pins, obstructions, order = read_abstract(args.lef, units)

    body = []
    for layer in order:
        if layer not in rules or not rules[layer]["routing"]:
            fail(f"{layer} is not a routing layer of the technology")
        rule = rules[layer]
        region = obstructions[layer].merged()
        before = region.area()

        # WIDE SHAPES
        # The level above keeps only the least spacing from an obstruction,
        # so every part of one that is as wide as a row of the table is grown
        # by what that row asks over the least spacing. The merged
        # obstruction is never narrower than the metal under it.
        grown = region.dup()
        for row_width, values in rule["rows"]:
            extra = max(values) - rule["spacing"]
            if row_width == 0 or extra <= 0:
                continue
            half = row_width // 2
            wide = region.sized(-half).sized(half) & region
            grown += wide.sized(extra)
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
