#!/usr/bin/env python3
import argparse
import fnmatch
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

FIGURE = re.compile(r"^FLAT (\w+) (\S+)$", re.M)
SLACKS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]

# SCAN ENABLE SCENE
SCAN_ENABLE = "scan_en"
SCAN_ENABLE_MODE = "shift"
ENABLE_CHECKS = ["setup", "hold"]
RECORD = re.compile(r"^(SECTION|ENABLE|UNREACHED|PATH)\b")
SECTION = re.compile(r"^SECTION scan_enable (begin|end)(?: (\d+))?$")
ENABLE_PINS = re.compile(r"^ENABLE pins (\S+) (\d+)$")
ENABLE_CLOCK = re.compile(r"^ENABLE clock (\S+) (\d+\.\d+)$")
ENABLE_REACHED = re.compile(r"^ENABLE reached (setup|hold) (\d+)$")
UNREACHED = re.compile(r"^UNREACHED (setup|hold) (\S+)$")
PATH = re.compile(r"^PATH\t(setup|hold)\t(\d+)\t(-?\d+\.\d+)\t(-?\d+\.\d+)\t([\^v])\t(\S+)\t(\S+)$")


class Unreadable(Exception):
    pass


def pairs(items, separator="="):
    found = {}
    for item in items or []:
        key, _, value = item.partition(separator)
        if not value:
            raise SystemExit(f"flat_timing: FAIL, unparsed argument {item}")
        found[key] = value
    return found


def absolute(path):
    return str(pathlib.Path(path).absolute())


def input_budget(config, port, mode):
    """The input delays (min, max) in ns that sign-off gives a port in a mode."""
    found = set()
    for entry in tomllib.loads(pathlib.Path(config).read_text()).get("timing", {}).get("port", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if mode in entry.get("modes", []) and "input_ns" in entry and \
                any(fnmatch.fnmatchcase(port, name) for name in names):
            found.add(tuple(float(value) for value in entry["input_ns"]))
    if len(found) != 1:
        raise SystemExit(f"flat_timing: FAIL, {len(found)} different input budgets of {port} in mode {mode} "
                         f"in {config}, one needed")
    return found.pop()


def scan_enable_sdc(shift_sdc, budget, output):
    """The shift constraints with scan_en free and timed as a tester input.

    The shift SDC holds scan_en at 1 by case analysis, which removes every
    path from it, so its switch between shift and capture is never timed. The
    copy drops that one line and gives scan_en the input delay of the mode's
    port budget against the mode's only clock, counted from the mean clock
    arrival as for the other pins. The driving cell of all inputs already
    covers it. Any other constraint on scan_en would change what is timed,
    so the copy is refused if one remains.
    """
    lines = pathlib.Path(shift_sdc).read_text().splitlines()
    case = re.compile(rf"^\s*set_case_analysis\s+1\s+\[get_ports\s+\{{?{SCAN_ENABLE}\}}?\]\s*$")
    kept = [line for line in lines if not case.match(line)]
    if len(lines) - len(kept) != 1:
        raise SystemExit(f"flat_timing: FAIL, {shift_sdc} holds {len(lines) - len(kept)} case analyses of "
                         f"{SCAN_ENABLE} at 1, one expected")
    others = [line for line in kept if re.search(rf"\b{SCAN_ENABLE}\b", line) and not line.lstrip().startswith("#")]
    if others:
        raise SystemExit(f"flat_timing: FAIL, {shift_sdc} constrains {SCAN_ENABLE} beyond its case analysis: "
                         f"{others[0].strip()}")
    clocks = re.findall(r"^\s*create_clock\s.*-name\s+(\S+)", "\n".join(kept), re.M)
    if len(clocks) != 1:
        raise SystemExit(f"flat_timing: FAIL, {shift_sdc} creates {len(clocks)} clocks, one expected")
    minimum, maximum = budget
    kept += ["", f"# {SCAN_ENABLE} free, written by scripts/flat_timing.py from {shift_sdc}",
             f"set scan_enable_outside [at_mean_arrival {clocks[0]}]",
             f"set_input_delay {{*}}$scan_enable_outside -max {maximum} [get_ports {SCAN_ENABLE}]",
             f"set_input_delay {{*}}$scan_enable_outside -min {minimum} [get_ports {SCAN_ENABLE}]"]
    pathlib.Path(output).write_text("\n".join(kept) + "\n")


def read_enables(log):
    """The scan enable section of one timer session; every record line in it
    must parse, and its count must match."""
    text = log.read_text() if log.is_file() else ""
    pins, clocks, reached, unreached = {}, {}, {}, {check: [] for check in ENABLE_CHECKS}
    paths = {check: [] for check in ENABLE_CHECKS}
    state, records = None, 0
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{log.name}:{number}"
        if not RECORD.match(line):
            if state == "open" and not line.startswith("Warning"):
                raise Unreadable(f"unparsed line in section scan_enable at {where}: {line}")
            continue
        if match := SECTION.match(line):
            edge, count = match.groups()
            if edge == "begin" and state is None:
                state = "open"
            elif edge == "end" and state == "open" and count is not None:
                if int(count) != records:
                    raise Unreadable(f"section scan_enable counts {count} records, {records} read, at {where}")
                state = "closed"
            else:
                raise Unreadable(f"section scan_enable {edge} out of order at {where}")
            continue
        if state != "open":
            raise Unreadable(f"record outside section scan_enable at {where}: {line}")
        records += 1
        if match := ENABLE_PINS.match(line):
            pins[match.group(1)] = int(match.group(2))
        elif match := ENABLE_CLOCK.match(line):
            clocks[match.group(1)] = float(match.group(2))
        elif match := ENABLE_REACHED.match(line):
            reached[match.group(1)] = int(match.group(2))
        elif match := UNREACHED.match(line):
            unreached[match.group(1)].append(match.group(2))
        elif match := PATH.match(line):
            check, rank, slack, arrival, edge, pin, cell = match.groups()
            paths[check].append({"rank": int(rank), "slack": float(slack), "arrival": float(arrival),
                                 "edge": edge, "pin": pin, "cell": cell})
        else:
            raise Unreadable(f"unparsed line at {where}: {line}")
    if state != "closed":
        raise Unreadable(f"{log.name} has no complete section scan_enable")
    missing = [f"reached {check}" for check in ENABLE_CHECKS if check not in reached]
    if len(clocks) != 1:
        missing.append(f"one clock ({len(clocks)} given)")
    if missing:
        raise Unreadable(f"section scan_enable of {log.name} has no {', '.join(missing)}")
    return pins, clocks, reached, unreached, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the flow's list of kit views")
    parser.add_argument("--final", nargs=2, required=True, metavar=("PARTITION", "TOP"), help="final netlists")
    parser.add_argument("--final-spef", nargs="+", required=True, help="LEVEL:CORNER=FILE, each corner's own extraction")
    parser.add_argument("--layout", nargs=2, required=True, metavar=("PARTITION", "TOP"), help="netlists of the latest layouts")
    parser.add_argument("--layout-stages", nargs="+", required=True, help="LEVEL=STAGE that each layout netlist comes from")
    parser.add_argument("--sdc", nargs="*", default=[], help="MODE=FILE of the top")
    parser.add_argument("--scan-enable", metavar="SDC",
                        help="the top's shift SDC, from which the scene that times scan_en free is derived")
    parser.add_argument("--port-budgets", metavar="TOML", help="the top's sign-off configuration with its port budgets")
    parser.add_argument("--scan-enable-input", nargs=2, type=float, metavar=("MIN", "MAX"),
                        help="input delays of scan_en in ns, in place of the sign-off budget")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--script", required=True, help="the timer's Tcl script")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not args.sdc and not args.scan_enable:
        raise SystemExit("flat_timing: FAIL, nothing to time: give --sdc, --scan-enable or both")
    if args.scan_enable and not (args.port_budgets or args.scan_enable_input):
        raise SystemExit("flat_timing: FAIL, --scan-enable needs --port-budgets or --scan-enable-input")

    args.views, args.script = absolute(args.views), absolute(args.script)
    args.final = [absolute(path) for path in args.final]
    args.layout = [absolute(path) for path in args.layout]

    # INPUTS
    # The final netlists with their parasitics once every one exists, else the
    # latest layouts' netlists with ideal clocks and no parasitics.
    spefs = {key: absolute(path) for key, path in pairs(args.final_spef).items()}
    wanted = [f"{level}:{corner}" for level in ("srr_partition", "srr_top") for corner in args.corners]
    unknown = [key for key in wanted if key not in spefs]
    if unknown:
        print(f"flat_timing: FAIL, no final SPEF named for {' '.join(unknown)}")
        sys.exit(1)
    final = all(pathlib.Path(path).is_file() for path in args.final + [spefs[key] for key in wanted])
    if final:
        netlists = args.final
        inputs = "final netlists with each corner's own extraction, propagated clocks"
    else:
        netlists = args.layout
        stages = " and ".join(f"{level} {stage}" for level, stage in pairs(args.layout_stages).items())
        inputs = f"netlists of {stages} without parasitics, ideal clocks (no final netlist and SPEF at every level yet)"
    sdcs = {mode: absolute(path) for mode, path in pairs(args.sdc).items()}
    sources = list(sdcs.values()) + [absolute(path) for path in (args.scan_enable, args.port_budgets) if path]
    missing = [path for path in netlists + sources if not pathlib.Path(path).is_file()]
    if missing:
        print(f"flat_timing: FAIL, missing {' '.join(missing)}")
        sys.exit(1)
    header = [f"inputs: {inputs}"]
    print(header[0])

    # SCENES
    # Each mode of the top, and then scan_en free in shift if asked for.
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    scenes = [(mode, sdc, "") for mode, sdc in sdcs.items()]
    if args.scan_enable:
        if args.scan_enable_input:
            budget, budget_source = tuple(args.scan_enable_input), "given on the command line"
        else:
            budget = input_budget(args.port_budgets, SCAN_ENABLE, SCAN_ENABLE_MODE)
            budget_source = f"the {SCAN_ENABLE_MODE} budget of {pathlib.Path(args.port_budgets).name}"
        free_sdc = work / f"{pathlib.Path(args.scan_enable).stem}_{SCAN_ENABLE}_free.sdc"
        scan_enable_sdc(args.scan_enable, budget, free_sdc)
        scenes.append(("scan_enable", str(free_sdc), SCAN_ENABLE))
        header.append(f"scan_enable: {SCAN_ENABLE} free, input delay -min {budget[0]:g} -max {budget[1]:g} ns "
                      f"({budget_source}), in {free_sdc}")
        print(header[-1])

    # RUNS
    results = {}
    enables = {}
    problems = []
    for mode, sdc, free_port in scenes:
        for corner in args.corners:
            run_name = f"{mode}_{corner}"
            spef_pairs = []
            if final:
                spef_pairs = [".", spefs[f"srr_top:{corner}"]]
                for instance in args.instances:
                    spef_pairs += [instance, spefs[f"srr_partition:{corner}"]]
            environment = dict(os.environ,
                CHECK_VIEWS=args.views, CHECK_CORNER=corner, CHECK_SDC=sdc,
                CHECK_NETLISTS=" ".join(netlists), CHECK_SPEFS=" ".join(spef_pairs),
                CHECK_INSTANCES=" ".join(args.instances), CHECK_PROPAGATED="1" if final else "0",
                CHECK_SCAN_ENABLE=free_port, CHECK_REPORT=str(work / f"{run_name}.rpt"))
            log = work / f"{run_name}.log"
            with open(log, "w") as handle:
                run = subprocess.run(shlex.split(args.timer.format(script=args.script)), cwd=work,
                                     env=environment, stdout=handle, stderr=subprocess.STDOUT)
            figures = dict(FIGURE.findall(log.read_text()))
            needed = SLACKS + (["unannotated_loaded_drivers", "partly_annotated_drivers"] if final else [])
            if run.returncode != 0 or any(name not in figures for name in needed):
                problems.append(f"{mode}/{corner} did not run to its figures (exit {run.returncode}), see {log}")
                continue
            if int(figures.get("partition_instances", 0)) != len(args.instances):
                problems.append(f"{mode}/{corner} linked {figures.get('partition_instances')} partition instances")
            if final and int(figures["unannotated_loaded_drivers"]):
                print(f"  note: {mode}/{corner} has {figures['unannotated_loaded_drivers']} loaded drivers without "
                      f"parasitics and {figures['partly_annotated_drivers']} partly annotated, listed in {run_name}.rpt")
            if not free_port:
                results[(mode, corner)] = {name: float(figures[name]) for name in SLACKS}
                continue

            # Every scan enable must be reached from the port, for setup and hold.
            try:
                pins, clocks, reached, unreached, paths = read_enables(log)
            except Unreadable as error:
                problems.append(f"{mode}/{corner}: {error}")
                continue
            total = sum(pins.values())
            if not total:
                problems.append(f"{mode}/{corner}: no scan-enable pin found")
                continue
            for check in ENABLE_CHECKS:
                if not paths[check] or not reached[check]:
                    problems.append(f"{mode}/{corner}: no {check} path found from {SCAN_ENABLE} to {total} "
                                    f"scan-enable pins")
                elif reached[check] != total:
                    problems.append(f"{mode}/{corner}: no {check} path from {SCAN_ENABLE} to "
                                    f"{total - reached[check]} of {total} scan-enable pins, such as "
                                    f"{' '.join(unreached[check][:3])}")
            if all(paths[check] for check in ENABLE_CHECKS):
                (clock, period), = clocks.items()
                enables[corner] = {"pins": pins, "clock": clock, "period": period,
                                   **{check: paths[check][0] for check in ENABLE_CHECKS}}

    # TABLE
    lines = []
    if sdcs:
        lines.append(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for (mode, corner), figures in results.items():
        lines.append(f"  {mode:6} {corner:6} " + " ".join(f"{figures[name]:10.3f}" for name in SLACKS))

    # SCAN ENABLE TABLE
    # The worst path of each check and corner. The tester's edge on scan_en
    # at its pin may come as late as its arrival there plus the setup slack,
    # and as early as its arrival less the hold slack, both counted from the
    # scan clock's edge at the clock pins.
    if enables:
        counts = next(iter(enables.values()))["pins"]
        lines += [f"  {SCAN_ENABLE} free in {SCAN_ENABLE_MODE}, to {sum(counts.values())} scan-enable pins ("
                  + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())) + ")",
                  f"  {'corner':6} {'check':5} {'slack':>7}  endpoint, pin (cell)"]
        for corner, found in enables.items():
            for check in ENABLE_CHECKS:
                path = found[check]
                endpoint, _, pin = path["pin"].rpartition("/")
                lines.append(f"  {corner:6} {check:5} {path['slack']:7.3f}  {endpoint}, {pin} ({path['cell']})")
        for corner, found in enables.items():
            latest = found["setup"]["arrival"] + found["setup"]["slack"]
            earliest = found["hold"]["arrival"] - found["hold"]["slack"]
            lines.append(f"  {corner}: {SCAN_ENABLE} may change at its pin from {earliest:.3f} ns after a "
                         f"{found['clock']} edge at the clock pins until {found['period'] - latest:.3f} ns "
                         f"before the next")
    for line in problems:
        lines.append(f"  {line}")

    # JUDGEMENT
    negative = [f"{kind} {mode}/{corner}" for (mode, corner), figures in results.items()
                for kind in ("setup", "hold") if figures[f"{kind}_wns"] < 0]
    negative += [f"{SCAN_ENABLE} {check}/{corner}" for corner, found in enables.items()
                 for check in ENABLE_CHECKS if found[check]["slack"] < 0]
    worst = []
    if sdcs:
        for kind in ("setup", "hold"):
            key, figures = min(results.items(), key=lambda item: item[1][f"{kind}_wns"], default=(None, None))
            worst.append(f"worst {kind} " + (f"{figures[kind + '_wns']:.3f} ns ({key[0]}/{key[1]})" if key else "none"))
    if args.scan_enable:
        for check in ENABLE_CHECKS:
            corner, found = min(enables.items(), key=lambda item: item[1][check]["slack"], default=(None, None))
            worst.append(f"{SCAN_ENABLE} {check} " + (f"{found[check]['slack']:.3f} ns ({corner})" if corner else "none"))
    summary = f"{', '.join(worst)}; {inputs}"
    if problems or negative:
        reasons = problems[:1] + ([f"negative slack in {', '.join(negative)}"] if negative else [])
        verdict = f"flat_timing: FAIL, {'; '.join(reasons)}; {summary}"
    else:
        verdict = f"flat_timing: PASS, {summary}"
    lines.append(verdict)
    (work / "flat_timing.rpt").write_text("\n".join(header + lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems or negative else 0)


if __name__ == "__main__":
    main()
