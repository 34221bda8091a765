#!/usr/bin/env python3
"""Checks a hardened block's abstract: every pin can be reached at the
layer's spacing, and the obstructions still cover the block's metal."""

import argparse
import math
import sys

# Drawing layers of the kit's routing metals in the GDS.
GDS_LAYERS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
}


class Unreadable(Exception):
    pass


def number(text):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise Unreadable(f"not a number: {text}")


# TECHNOLOGY
def read_rules(path):
    rules = {}
    layer = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                    rules[layer] = {"routing": False, "spacing": None, "lengths": [0], "rows": []}
                continue
            rule = rules[layer]
            if words[0] == "END" and words[1:2] == [layer]:
                layer = None
                in_table = False
            elif words[:2] == ["TYPE", "ROUTING"]:
                rule["routing"] = True
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "PARALLELRUNLENGTH":
                rule["lengths"] = [number(value) for value in words[1:] if value != ";"]
            elif in_table and words[0] == "WIDTH":
                values = [number(value) for value in words[1:] if value != ";"]
                rule["rows"].append((values[0], values[1:]))
                in_table = ";" not in words
            elif words[0] == "SPACING" and rule["spacing"] is None:
                rule["spacing"] = number(words[1])
    for rule in rules.values():
        if rule["spacing"] is None and rule["rows"]:
            rule["spacing"] = rule["rows"][0][1][0]
    return rules


def required_spacing(rule, run):
    """The most that the layer asks beside a pin over this parallel run,
    whatever the width of the metal under the obstruction."""
    spacing = rule["spacing"]
    for _, values in rule["rows"]:
        for length, value in zip(rule["lengths"], values):
            if length == 0 or run > length:
                spacing = max(spacing, value)
    return spacing


# ABSTRACT
def read_abstract(path):
    pins = []
    obstructions = {}
    die = None
    section = None
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "SIZE":
                die = (0, 0, number(words[1]), number(words[3]))
            elif words[0] == "PIN":
                section, name = "pin", words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "obs":
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(number(value) for value in words[1:5])
                if section == "pin":
                    pins.append((name, layer, box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    raise Unreadable(f"a RECT outside a pin or OBS: {line.strip()}")
            elif words[0] in ("VIA", "POLYGON") and section in ("pin", "obs"):
                raise Unreadable(f"{words[0]} in a pin or OBS is not read by this check")
    if die is None:
        raise Unreadable(f"{path}: no SIZE")
    if not pins:
        raise Unreadable(f"{path}: no pin shapes")
    if not obstructions:
        raise Unreadable(f"{path}: no OBS section")
    return die, pins, obstructions


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return math.hypot(dx, dy), dx, dy


def parallel_run(first, second, dx, dy):
    if dx > 0 and dy == 0:
        return min(first[3], second[3]) - max(first[1], second[1])
    if dy > 0 and dx == 0:
        return min(first[2], second[2]) - max(first[0], second[0])
    return 0


def check_reach(pins, obstructions, rules):
    failing_pins = set()
    failing_pairs = 0
    examples = []
    for name, layer, box in pins:
        if layer not in rules or not rules[layer]["routing"]:
            raise Unreadable(f"pin {name} on {layer}, which is not a routing layer")
        for other in obstructions.get(layer, []):
            distance, dx, dy = gap(box, other)
            if distance > 0 and parallel_run(box, other, dx, dy) <= 0:
                needed = rules[layer]["spacing"]
            else:
                run = max(box[2] - box[0], box[3] - box[1]) if distance == 0 else parallel_run(box, other, dx, dy)
                needed = required_spacing(rules[layer], run)
            if distance < needed:
                failing_pairs += 1
                if name not in failing_pins and len(examples) < 5:
                    kind = "overlaps it" if distance == 0 else f"{distance / 1000:.3f} um away, {needed / 1000:.2f} needed"
                    examples.append(f"{name} ({layer}): an obstruction {kind}")
                failing_pins.add(name)
    return failing_pins, failing_pairs, examples


def check_cover(gds, topcell, die, pins, obstructions, rules):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    if layout.dbu != 0.001:
        raise Unreadable(f"{gds}: database unit {layout.dbu}, 0.001 expected")
    cell = layout.cell(topcell)
    if cell is None:
        raise Unreadable(f"{gds}: no cell {topcell}")
    results = []
    for layer, (number_, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(number_, datatype)
        metal = kdb.Region(cell.begin_shapes_rec(index)) if index is not None else kdb.Region()
        metal.merged_semantics = True
        covered = kdb.Region()
        for box in obstructions.get(layer, []):
            covered.insert(kdb.Box(*box))
        pin_region = kdb.Region()
        clearance = kdb.Region()
        for name, pin_layer, box in pins:
            if pin_layer == layer:
                pin_region.insert(kdb.Box(*box))
                run = max(box[2] - box[0], box[3] - box[1])
                clearance.insert(kdb.Box(*box).enlarged(required_spacing(rules[layer], run)))
        bare = (metal - covered - pin_region).merged()
        # Bare metal may only be a pin's own wire inside its clearance.
        stray = bare - clearance
        unjoined = bare.not_interacting(pin_region)
        # Metal wider than a row of the table needs that row's spacing,
        # where the level above keeps only the least one from obstructions.
        short = kdb.Region()
        rule = rules[layer]
        for row_width, values in rule["rows"]:
            extra = max(values) - rule["spacing"]
            if row_width > 0 and extra > 0:
                half = row_width // 2
                short += metal.sized(-half).sized(half).sized(extra - 1)
        short = (short & kdb.Region(kdb.Box(*die))) - covered - clearance
        results.append((layer, metal.is_empty(), bare.count(), stray.count(), unjoined.count(),
                        (stray + unjoined).merged().bbox(), short.merged().count(), short.bbox()))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--topcell")
    args = parser.parse_args()

    failed = False
    try:
        rules = read_rules(args.tech_lef)
        die, pins, obstructions = read_abstract(args.lef)

        # REACH
        failing_pins, failing_pairs, examples = check_reach(pins, obstructions, rules)
        names = {name for name, _, _ in pins}
        if failing_pins:
            failed = True
            print(f"FAIL  abstract/reach: {len(failing_pins)} of {len(names)} pins have an obstruction "
                  f"within spacing or over them ({failing_pairs} pairs)")
            for line in examples:
                print(f"        {line}")
        else:
            print(f"PASS  abstract/reach: {len(names)} pins, {len(pins)} shapes, no obstruction within spacing")

        # COVER
        if args.gds:
            if not args.topcell:
                raise Unreadable("--gds needs --topcell")
            for layer, empty, bare, stray, unjoined, where, short, short_where in check_cover(
                    args.gds, args.topcell, die, pins, obstructions, rules):
                if empty:
                    print(f"INFO  abstract/cover/{layer}: no metal in the layout")
                    continue
                if stray or unjoined:
                    failed = True
                    print(f"FAIL  abstract/cover/{layer}: {stray} pieces of metal outside obstructions and pin "
                          f"clearances, {unjoined} not joined to a pin, within {where}")
                else:
                    print(f"PASS  abstract/cover/{layer}: metal outside the obstructions only at pins "
                          f"({bare} pieces, each a pin's own wire within its clearance)")
                if short:
                    failed = True
                    print(f"FAIL  abstract/wide/{layer}: {short} places where wide metal lacks its spacing "
                          f"beyond the least one inside the obstructions, within {short_where}")
                else:
                    print(f"PASS  abstract/wide/{layer}: wide metal keeps its spacing inside the obstructions")
    except (OSError, Unreadable) as error:
        print(f"FAIL  abstract: cannot check: {error}")
        return 1
    return 1 if failed else 0


sys.exit(main())
