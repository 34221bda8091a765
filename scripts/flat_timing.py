#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

FIGURE = re.compile(r"^FLAT (\w+) (\S+)$", re.M)
SLACKS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the flow's list of kit views")
    parser.add_argument("--final", nargs=2, required=True, metavar=("PARTITION", "TOP"), help="final netlists")
    parser.add_argument("--final-spef", nargs="+", required=True, help="LEVEL:CORNER=FILE, each corner's own extraction")
    parser.add_argument("--layout", nargs=2, required=True, metavar=("PARTITION", "TOP"), help="netlists of the latest layouts")
    parser.add_argument("--layout-stages", nargs="+", required=True, help="LEVEL=STAGE that each layout netlist comes from")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE of the top")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--script", required=True, help="the timer's Tcl script")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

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
    missing = [path for path in netlists + list(sdcs.values()) if not pathlib.Path(path).is_file()]
    if missing:
        print(f"flat_timing: FAIL, missing {' '.join(missing)}")
        sys.exit(1)
    print(f"inputs: {inputs}")

    # RUNS
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    results = {}
    problems = []
    for mode, sdc in sdcs.items():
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
                CHECK_REPORT=str(work / f"{run_name}.rpt"))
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
            results[(mode, corner)] = {name: float(figures[name]) for name in SLACKS}

    # TABLE
    print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for (mode, corner), figures in results.items():
        print(f"  {mode:6} {corner:6} " + " ".join(f"{figures[name]:10.3f}" for name in SLACKS))
    for line in problems:
        print(f"  {line}")

    # JUDGEMENT
    negative = [f"{kind} {mode}/{corner}" for (mode, corner), figures in results.items()
                for kind in ("setup", "hold") if figures[f"{kind}_wns"] < 0]
    worst = {}
    for kind in ("setup", "hold"):
        key, figures = min(results.items(), key=lambda item: item[1][f"{kind}_wns"], default=(None, None))
        worst[kind] = f"{figures[kind + '_wns']:.3f} ns ({key[0]}/{key[1]})" if key else "none"
    summary = f"worst setup {worst['setup']}, worst hold {worst['hold']}; {inputs}"
    if problems or negative:
        reasons = problems[:1] + ([f"negative slack in {', '.join(negative)}"] if negative else [])
        print(f"flat_timing: FAIL, {'; '.join(reasons)}; {summary}")
        sys.exit(1)
    print(f"flat_timing: PASS, {summary}")


if __name__ == "__main__":
    main()
