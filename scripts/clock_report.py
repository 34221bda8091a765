#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

CLOCK = re.compile(r"^CLOCK (\S+) (\S+) sinks (\d+) insertion_min (\S+) insertion_mean (\S+) "
                   r"insertion_max (\S+) skew (\S+) earliest (\S+) latest (\S+)$", re.M)
SLEW = re.compile(r"^SLEW (\S+) max (\S+) limit (\S+) pin (\S+)$", re.M)
OVER = re.compile(r"^SLEW over (\d+)$", re.M)
PARTITION = "srr_partition"


def pairs(items):
    found = {}
    for item in items or []:
        key, _, value = item.partition("=")
        if not value:
            raise SystemExit(f"clock_report: FAIL, unparsed argument {item}")
        found[key] = value
    return found


def absolute(path):
    return str(pathlib.Path(path).absolute())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the flow's list of kit views")
    parser.add_argument("--netlist", nargs="+", required=True, help="LEVEL=FILE")
    parser.add_argument("--spef", nargs="*", default=[], help="LEVEL:CORNER=FILE")
    parser.add_argument("--sdc", nargs="+", required=True, help="LEVEL:MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--instances", nargs="+", required=True, help="partition instances at the top")
    parser.add_argument("--layout", default="final layout", help="what the netlists and SPEF come from")
    parser.add_argument("--no-parasitics", action="store_true", help="time a layout that has no SPEF yet")
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--script", required=True, help="the timer's Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--new-sinks", default="",
                        help="a pattern of sink pins reported again as group 'new', such as an ECO's flops")
    args = parser.parse_args()
    netlists = {key: absolute(path) for key, path in pairs(args.netlist).items()}
    spefs = {key: absolute(path) for key, path in pairs(args.spef).items()}
    sdcs = {key: absolute(path) for key, path in pairs(args.sdc).items()}
    args.views, args.script = absolute(args.views), absolute(args.script)

    # INPUTS
    # A level is read with the netlists of every level below it, and the
    # top's partition instances with the partition's own parasitics.
    runs = []
    missing = []
    for key, sdc in sdcs.items():
        level, _, mode = key.partition(":")
        files = [netlists.get(PARTITION, f"(no {PARTITION} netlist)")]
        if level != PARTITION:
            files.append(netlists.get(level, f"(no {level} netlist)"))
        missing += [path for path in files + [sdc] if not pathlib.Path(path).is_file()]
        for corner in args.corners:
            spef_pairs = []
            if not args.no_parasitics:
                partition_spef = spefs.get(f"{PARTITION}:{corner}", f"(no {PARTITION} {corner} SPEF)")
                if level == PARTITION:
                    spef_pairs = [".", partition_spef]
                else:
                    spef_pairs = [".", spefs.get(f"{level}:{corner}", f"(no {level} {corner} SPEF)")]
                    for instance in args.instances:
                        spef_pairs += [instance, partition_spef]
                missing += [path for path in spef_pairs[1::2] if not pathlib.Path(path).is_file()]
            runs.append((level, mode, corner, sdc, files, spef_pairs))
    if missing:
        print(f"clock_report: FAIL, no {args.layout} to measure: missing {' '.join(sorted(set(missing)))}")
        sys.exit(1)
    inputs = args.layout + (" without parasitics" if args.no_parasitics else " with each corner's own extraction")
    print(f"inputs: {inputs}")

    # RUNS
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    rows = []
    slews = []
    over = 0
    for level, mode, corner, sdc, files, spef_pairs in runs:
        run_name = f"{level}_{mode}_{corner}"
        environment = dict(os.environ,
            CHECK_VIEWS=args.views, CHECK_CORNER=corner, CHECK_SDC=sdc, CHECK_TOP=level, CHECK_NEW_SINKS=args.new_sinks,
            CHECK_NETLISTS=" ".join(files), CHECK_SPEFS=" ".join(spef_pairs),
            CHECK_REPORT=str(work / f"{run_name}.rpt"))
        log = work / f"{run_name}.log"
        with open(log, "w") as handle:
            run = subprocess.run(shlex.split(args.timer.format(script=args.script)), cwd=work,
                                 env=environment, stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text()
        counted = OVER.search(text)
        clocks = CLOCK.findall(text)
        if run.returncode != 0 or not counted or not clocks:
            problems.append(f"{level}/{mode}/{corner} did not run to its figures (exit {run.returncode}), see {log}")
            continue
        rows += [(level, mode, corner) + clock for clock in clocks]
        slews += [(level, mode, corner) + slew for slew in SLEW.findall(text)]
        if int(counted.group(1)):
            over += int(counted.group(1))
            problems.append(f"{counted.group(1)} clock pins over the slew limit in {level}/{mode}/{corner}, "
                            f"listed in {run_name}.rpt")

    # TABLES
    print(f"  {'level':14} {'mode':5} {'corner':6} {'clock':9} {'group':10} {'sinks':>6} "
          f"{'ins min':>8} {'ins mean':>8} {'ins max':>8} {'skew':>7}  earliest sink")
    for level, mode, corner, clock, group, sinks, low, mean, high, skew, earliest, _latest in rows:
        print(f"  {level:14} {mode:5} {corner:6} {clock:9} {group:10} {sinks:>6} "
              f"{float(low):8.3f} {float(mean):8.3f} {float(high):8.3f} {float(skew):7.3f}  {earliest}")
    print(f"  {'level':14} {'mode':5} {'corner':6} {'clock':9} {'max slew':>8} {'limit':>7}  pin")
    for level, mode, corner, clock, slew, limit, pin in slews:
        print(f"  {level:14} {mode:5} {corner:6} {clock:9} {float(slew):8.3f} {limit:>7}  {pin}")
    for line in problems:
        print(f"  {line}")

    # JUDGEMENT
    limited = sorted({clock for _, _, _, clock, _, limit, _ in slews if limit != "none"})
    limits = f"clock-path slew limits on {', '.join(limited)}" if limited else "no clock-path slew limit in the SDCs"
    widest = max(rows, key=lambda row: float(row[9]), default=None)
    skew = (f"largest skew {float(widest[9]):.3f} ns ({'/'.join(widest[0:5])})" if widest else "no skew")
    summary = f"{skew}; {limits}; {inputs}"
    if problems:
        print(f"clock_report: FAIL, {problems[0]}; {summary}")
        sys.exit(1)
    print(f"clock_report: PASS, {summary}")


if __name__ == "__main__":
    main()
