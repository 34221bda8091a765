#!/usr/bin/env python3
"""Compare the flow's final timing of a level with the sign-off command's."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class ParseError(Exception):
    pass


# READERS
def read_summary(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ParseError(f"{path}:{number}: not a key and value: {line!r}")
        values[fields[0]] = fields[1]
    return values


def read_flow_endpoints(path):
    """scene, side -> endpoint -> (slack, startpoint)"""
    endpoints = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("max", "min") or not re.fullmatch(NUMBER, fields[2]):
            raise ParseError(f"{path}:{number}: unparsed line {line!r}")
        scene, side, slack, endpoint, startpoint = fields
        table = endpoints.setdefault((scene, side), {})
        if endpoint not in table or float(slack) < table[endpoint][0]:
            table[endpoint] = (float(slack), startpoint)
    return endpoints


def read_signoff_endpoints(path):
    """side -> endpoint -> (slack, startpoint), from the command's fact table"""
    endpoints = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in endpoints or not re.fullmatch(NUMBER, fields[4]):
            raise ParseError(f"{path}:{number}: unparsed slack line {line!r}")
        side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
        table = endpoints[side]
        if endpoint not in table or slack < table[endpoint][0]:
            table[endpoint] = (slack, startpoint)
    if not endpoints["max"] or not endpoints["min"]:
        raise ParseError(f"{path}: no setup or no hold slack lines")
    return endpoints


def read_paths(path):
    """(startpoint, endpoint) -> list of stages (cap, slew, delay, pin), and the slack"""
    paths = {}
    text = path.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        found = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(rf"({NUMBER})\s+slack \((?:MET|VIOLATED)\)", block)
        if not found or not slack:
            raise ParseError(f"{path}: a path without its endpoint or slack after {start}")
        stages = []
        arrival = block.split("data arrival time")[0]
        for line in arrival.splitlines():
            # Fanout, cap, slew, delay, time, edge, pin (cell); rows without fanout and cap are pin rows
            row = re.match(rf"\s+\d+\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if row:
                cap, slew, delay, _, pin, cell = row.groups()
                stages.append((pin, cell, float(cap), float(slew), float(delay)))
        paths.setdefault((start, found.group(1)), (float(slack.group(1)), stages))
    return paths


def corner_folder(root, mode, corner):
    folders = sorted(root.glob(f"timing/{mode}/{corner}_*"))
    if len(folders) != 1:
        raise ParseError(f"{root}/timing/{mode}: {len(folders)} folders for corner {corner}")
    return folders[0]


# COMPARISON
def capacitance_unit(values):
    # The sign-off report gives pF with four places, the flow's pF with three
    return max(values) * 0.03 + 0.002


def stage_differences(flow_stages, signoff_stages):
    flow_pins = {stage[0]: stage for stage in flow_stages}
    # The flow's report folds the launch clock's tree into one line, so the
    # stages are compared from the first pin that both reports show.
    common = [index for index, stage in enumerate(signoff_stages) if stage[0] in flow_pins]
    if not common:
        raise ParseError(f"no pin in common on the path to {signoff_stages[-1][0] if signoff_stages else '?'}")
    rows = []
    for pin, cell, cap, slew, delay in signoff_stages[common[0]:]:
        if pin not in flow_pins:
            rows.append((pin, cell, None, delay, "not on the flow's path"))
            continue
        _, flow_cell, flow_cap, flow_slew, flow_delay = flow_pins[pin]
        if flow_cell != cell:
            cause = f"cell {flow_cell} in the flow"
        elif abs(flow_cap - cap) > capacitance_unit((flow_cap, cap)):
            cause = f"wire: load {flow_cap * 1000:.1f} fF in the flow, {cap * 1000:.1f} fF at sign-off"
        else:
            cause = "cell delay at equal load"
        rows.append((pin, cell, flow_delay, delay, cause))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, type=Path, help="the level's build folder")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off command's output folder")
    parser.add_argument("--paths", type=int, default=10, help="worst setup paths compared one by one")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns between worst slacks")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    lines = []
    gaps = []
    try:
        summary = read_summary(args.flow / "reports" / "final_summary.txt")
        flow_endpoints = read_flow_endpoints(args.flow / "reports" / "final_endpoints.tsv")
        figures = json.loads((args.signoff / "report.json").read_text())["figures"]

        # WORST SLACKS
        lines.append(f"Worst slack of {args.level}, flow's final report against sign-off (ns)")
        lines.append(f"{'mode':6} {'corner':6} {'side':6} {'flow':>8} {'sign-off':>9} {'gap':>7}")
        for mode in MODES:
            for corner in CORNERS:
                folder = corner_folder(args.signoff, mode, corner)
                for side, key in (("setup", "setup"), ("hold", "hold")):
                    flow_key = f"{key}_wns_{mode}_{corner}_ns"
                    signoff_key = f"{key}_slack_{mode}_{folder.name}_ns"
                    if flow_key not in summary:
                        raise ParseError(f"flow summary has no {flow_key}")
                    if signoff_key not in figures:
                        raise ParseError(f"sign-off report has no {signoff_key}")
                    flow, signoff = float(summary[flow_key]), float(figures[signoff_key])
                    gap = flow - signoff
                    flag = "" if abs(gap) <= args.tolerance else "  over tolerance"
                    if flag:
                        gaps.append(f"{mode} {corner} {side}: flow {flow:+.3f}, sign-off {signoff:+.3f}")
                    lines.append(f"{mode:6} {corner:6} {side:6} {flow:8.3f} {signoff:9.3f} {gap:+7.3f}{flag}")

        # WORST PATHS
        folder = corner_folder(args.signoff, "func", "slow")
        signoff_endpoints = read_signoff_endpoints(folder / "sta.tsv")
        flow_table = flow_endpoints.get(("func_slow", "max"))
        if not flow_table:
            raise ParseError("flow endpoint table has no func_slow setup rows")
        signoff_paths = read_paths(folder / "setup.rpt")
        flow_paths = read_paths(args.flow / "reports" / "final_setup_func_slow.rpt")
        worst = sorted(signoff_endpoints["max"].items(), key=lambda item: item[1][0])[:args.paths]
        lines.append("")
        lines.append(f"The {len(worst)} worst setup endpoints at sign-off, func mode, slow corner (ns)")
        lines.append(f"{'sign-off':>9} {'flow':>8} {'gap':>7}  endpoint (startpoint)")
        details = []
        for endpoint, (slack, startpoint) in worst:
            flow = flow_table.get(endpoint)
            if flow is None:
                lines.append(f"{slack:9.3f} {'-':>8} {'-':>7}  {endpoint} ({startpoint}): not an endpoint in the flow")
                gaps.append(f"{endpoint}: no flow slack")
                continue
            lines.append(f"{slack:9.3f} {flow[0]:8.3f} {flow[0] - slack:+7.3f}  {endpoint} ({startpoint})")
            pin_end = endpoint.rsplit("/", 1)[0]
            key = next((key for key in signoff_paths if key[1] == pin_end and key[0] == startpoint.rsplit("/", 1)[0]), None)
            if key and key in flow_paths:
                details.append((endpoint, signoff_paths[key], flow_paths[key]))
        lines.append("")
        lines.append(f"{len(details)} of these paths are written out in full in both reports; their stages")
        lines.append("that differ by over 5 ps (delay in the flow / at sign-off, ns):")
        for endpoint, (signoff_slack, signoff_stages), (flow_slack, flow_stages) in details:
            differing = [row for row in stage_differences(flow_stages, signoff_stages)
                         if row[2] is None or abs(row[2] - row[3]) > 0.005]
            lines.append(f"  to {endpoint}: {len(differing) or 'no'} stage{'s' if len(differing) != 1 else ''}")
            for pin, cell, flow_delay, delay, cause in differing:
                shown = "-" if flow_delay is None else f"{flow_delay:.3f}"
                lines.append(f"    {pin} ({cell}): {shown} / {delay:.3f}, {cause}")
    except (OSError, ParseError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"timing_agreement: {error}", file=sys.stderr)
        return 2

    # A gap is a finding for the run record, which names its cause; only
    # inputs that can't be read fail.
    lines.append("")
    lines.append(f"{len(gaps)} gaps over {args.tolerance} ns" + (":" if gaps else ""))
    lines.extend(f"  {gap}" for gap in gaps)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
