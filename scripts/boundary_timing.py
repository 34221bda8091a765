#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

PARTITION = "srr_partition"
TOP = "srr_top"
CHECKS = {"setup": "max", "hold": "min"}
CLASSES = {"register_register": ("setup", "hold"), "port_register": ("setup", "hold"),
           "register_port": ("setup", "hold"), "reset": ("recovery", "removal")}
DELAYS = {"setup": "max", "hold": "min", "recovery": "max", "removal": "min"}
PATH_SECTIONS = [f"paths {name} {check}" for name, checks in CLASSES.items() for check in checks]

WNS = re.compile(r"^BOUNDARY wns (setup|hold) (-?\d+\.\d+)$")
PINS = re.compile(r"^BOUNDARY (pins|registers) (\d+)$")
SECTION = re.compile(r"^SECTION (paths \w+ \w+|queries) (begin|end)(?: (\d+))?$")
PATH = re.compile(r"^PATH\t(\w+)\t(setup|hold|recovery|removal)\t(\d+)\t(\w+)\t(-?\d+\.\d+)\t(\S+)\t(\S+)"
                  r"\t(\S+:(?:in|out)(?: \S+:(?:in|out))*)$")
QUERY = re.compile(r"^QUERY\t(\S+)\t(?:(-?\d+\.\d+)\t(\w+)\t(\S+)\t(\S+)|none\t-\t-\t-)$")
RECORD = re.compile(r"^(BOUNDARY|SECTION|PATH|QUERY)\b")


class Unreadable(Exception):
    pass


def pairs(items):
    found = {}
    for item in items or []:
        key, _, value = item.partition("=")
        if not value:
            raise SystemExit(f"boundary_timing: FAIL, unparsed argument {item}")
        found[key] = value
    return found


def absolute(path):
    return str(pathlib.Path(path).absolute())


def owner(name, instances):
    head = name.split("/", 1)[0]
    return head if "/" in name and head in instances else "."


def local(name):
    return name.split("/", 1)[1]


def read_log(log, sections):
    """Records of one timer session; every section must open and close, and
    every record line must parse."""
    if not log.is_file():
        raise Unreadable(f"no log {log}")
    wns = {}
    records = {name: [] for name in sections}
    state = {}
    current = None
    for number, line in enumerate(log.read_text().splitlines(), 1):
        where = f"{log.name}:{number}"
        if not RECORD.match(line):
            if current and not line.startswith("Warning"):
                raise Unreadable(f"unparsed line in section {current} at {where}: {line}")
            continue
        if match := WNS.match(line):
            wns[match.group(1)] = float(match.group(2))
        elif PINS.match(line):
            pass
        elif match := SECTION.match(line):
            name, edge, count = match.groups()
            if name not in sections:
                raise Unreadable(f"unexpected section {name} at {where}")
            if edge == "begin":
                if current or name in state:
                    raise Unreadable(f"section {name} opens twice or inside another at {where}")
                current, state[name] = name, "open"
            else:
                if current != name or count is None:
                    raise Unreadable(f"section {name} closes without opening at {where}")
                if int(count) != len(records[name]):
                    raise Unreadable(f"section {name} counts {count} records, {len(records[name])} read, at {where}")
                current, state[name] = None, "closed"
        elif current and current.startswith("paths") and (match := PATH.match(line)):
            kind, check, rank, role, slack, start, end, crossings = match.groups()
            if f"paths {kind} {check}" != current:
                raise Unreadable(f"{kind} {check} path in section {current} at {where}")
            records[current].append({"class": kind, "check": check, "rank": int(rank), "role": role,
                                     "slack": float(slack),
                                     "start": start, "end": end,
                                     "crossings": [item.rsplit(":", 1) for item in crossings.split(" ")]})
        elif current == "queries" and (match := QUERY.match(line)):
            identifier, slack, role, start, end = match.groups()
            records[current].append({"id": identifier, "slack": None if slack is None else float(slack),
                                     "role": role, "start": start, "end": end})
        else:
            raise Unreadable(f"unparsed line at {where}: {line}")
    missing = [name for name in sections if state.get(name) != "closed"]
    missing += [f"wns {check}" for check in CHECKS if check not in wns]
    if missing:
        raise Unreadable(f"{log.name} has no complete section {', '.join(missing)}")
    return wns, records


def queries_of(path, instances):
    """The same path in the top alone and in each partition instance alone."""
    delay = DELAYS[path["check"]]
    start, end, crossings = path["start"], path["end"], path["crossings"]
    start_owner, end_owner = owner(start, instances), owner(end, instances)

    # top alone: a partition instance is one Liberty cell, so a path that
    # ends inside it ends at its pin
    through = [pin for pin, _ in crossings]
    to = end
    if end_owner != ".":
        to = through.pop()
    top = (start if start_owner == "." else "-", " ".join(through) or "-", to)

    # each partition alone, from its port or the startpoint to its port or
    # the endpoint
    segments = []
    entry = local(start) if start_owner != "." else None
    for pin, side in crossings:
        if side == "in":
            entry = local(pin)
        else:
            segments.append((pin.split("/", 1)[0], entry, local(pin)))
            entry = None
    if end_owner != ".":
        segments.append((end_owner, entry, local(end)))
    partition = [(instance, (begin, "-", finish)) for instance, begin, finish in segments]
    return delay, top, partition


def run_timer(args, work, name, environment, rerun):
    log = work / f"{name}.log"
    if rerun:
        with open(log, "w") as handle:
            run = subprocess.run(shlex.split(args.timer.format(script=args.script)), cwd=work,
                                 env=dict(os.environ, **environment), stdout=handle, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            raise Unreadable(f"{name} exited with {run.returncode}, see {log}")
    return log


def slack_text(value):
    return "none" if value is None else f"{value:+.3f}"


def worst(values):
    values = [value for value in values if value is not None]
    return f"{min(values):+.3f}" if values else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the flow's list of kit views")
    parser.add_argument("--netlist", nargs="+", required=True, help="LEVEL=FILE")
    parser.add_argument("--spef", nargs="+", required=True, help="LEVEL:CORNER=FILE, each corner's own extraction")
    parser.add_argument("--sdc", nargs="+", required=True, help="LEVEL:MODE=FILE")
    parser.add_argument("--block-lib", nargs="+", required=True,
                        help="MODE:CORNER=FILE, the partition's view of that mode, which the top alone is judged by")
    parser.add_argument("--signoff-lib", nargs="+", required=True,
                        help="CORNER=FILE, the partition's view that the top's sign-off reads in every mode")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=10, help="paths of each class and check")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="ns by which flat timing may be tighter than the top alone")
    parser.add_argument("--timer", required=True, help="command with {script}")
    parser.add_argument("--script", required=True, help="the timer's Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--from-logs", action="store_true", help="judge the logs in --work again without timing")
    args = parser.parse_args()

    args.views, args.script = absolute(args.views), absolute(args.script)
    netlists = {key: absolute(path) for key, path in pairs(args.netlist).items()}
    spefs = {key: absolute(path) for key, path in pairs(args.spef).items()}
    sdcs = {key: absolute(path) for key, path in pairs(args.sdc).items()}
    libs = {key: absolute(path) for key, path in pairs(args.block_lib).items()}
    signoff_libs = {key: absolute(path) for key, path in pairs(args.signoff_lib).items()}
    modes = list(dict.fromkeys(key.partition(":")[2] for key in sdcs))

    # INPUTS
    needed = [netlists.get(level, f"(no {level} netlist)") for level in (PARTITION, TOP)]
    for corner in args.corners:
        needed += [spefs.get(f"{level}:{corner}", f"(no {level} {corner} SPEF)") for level in (PARTITION, TOP)]
        needed.append(signoff_libs.get(corner, f"(no {corner} view of {PARTITION} for sign-off)"))
        needed += [libs.get(f"{mode}:{corner}", f"(no {mode} {corner} view of {PARTITION})") for mode in modes]
    for mode in modes:
        needed += [sdcs.get(f"{level}:{mode}", f"(no {level} {mode} SDC)") for level in (PARTITION, TOP)]
    missing = [path for path in needed if not pathlib.Path(path).is_file()]
    if missing and not args.from_logs:
        print(f"boundary_timing: FAIL, missing {' '.join(sorted(set(missing)))}")
        sys.exit(1)
    print(f"inputs: final netlists with each corner's own extraction; {PARTITION} alone with its own SDC; "
          f"the top alone with {PARTITION}'s views:")
    for mode in modes:
        for corner in args.corners:
            judged, signoff = libs.get(f"{mode}:{corner}", "-"), signoff_libs.get(corner, "-")
            also = "" if judged == signoff else f", and for information {pathlib.Path(signoff).name} as sign-off reads it"
            print(f"  {mode}/{corner}: {pathlib.Path(judged).name}{also}")

    # RUNS
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    common = {"CHECK_VIEWS": args.views, "CHECK_PATH_COUNT": str(args.count),
              "CHECK_INSTANCES": " ".join(args.instances)}
    rows = []
    levels_wns = []
    problems = []
    for mode in modes:
        for corner in args.corners:
            scene = f"{mode}_{corner}"
            try:
                spef_pairs = [".", spefs[f"{TOP}:{corner}"]]
                for instance in args.instances:
                    spef_pairs += [instance, spefs[f"{PARTITION}:{corner}"]]
                flat_log = run_timer(args, work, f"{scene}_flat", dict(common,
                    CHECK_ROLE="flat", CHECK_CORNER=corner, CHECK_TOP=TOP, CHECK_SDC=sdcs[f"{TOP}:{mode}"],
                    CHECK_NETLISTS=f"{netlists[PARTITION]} {netlists[TOP]}", CHECK_SPEFS=" ".join(spef_pairs)),
                    not args.from_logs)
                flat_wns, flat = read_log(flat_log, PATH_SECTIONS)
                paths = [path for name in PATH_SECTIONS for path in flat[name]]

                # QUERIES
                top_queries, partition_queries, segment_ids = [], [], {}
                for path in paths:
                    delay, top, partition = queries_of(path, args.instances)
                    key = f"{path['class']}_{path['check']}{path['rank']}"
                    top_queries.append("\t".join([f"{key}_top", delay, *top]))
                    segment_ids[key] = [f"{key}_{instance}_{number}" for number, (instance, _) in enumerate(partition)]
                    for identifier, (_, query) in zip(segment_ids[key], partition):
                        partition_queries.append("\t".join([identifier, delay, *query]))
                (work / f"{scene}_top.queries").write_text("\n".join(top_queries) + "\n")
                (work / f"{scene}_partition.queries").write_text("\n".join(partition_queries) + "\n")

                # The top alone with the mode's view is judged. Sign-off reads one
                # view for every mode, so where that one differs the top alone is
                # timed through it as well, for information.
                top_sessions = {"top": libs[f"{mode}:{corner}"]}
                if signoff_libs[corner] != libs[f"{mode}:{corner}"]:
                    top_sessions["top_signoff"] = signoff_libs[corner]
                top_answers = {}
                for session, lib in top_sessions.items():
                    log = run_timer(args, work, f"{scene}_{session}", dict(common,
                        CHECK_ROLE="top", CHECK_CORNER=corner, CHECK_TOP=TOP, CHECK_SDC=sdcs[f"{TOP}:{mode}"],
                        CHECK_NETLISTS=netlists[TOP], CHECK_SPEFS=f". {spefs[f'{TOP}:{corner}']}",
                        CHECK_BLOCK_LIB=lib, CHECK_QUERIES=str(work / f"{scene}_top.queries")),
                        not args.from_logs)
                    top_answers[session] = read_log(log, ["queries"])
                partition_log = run_timer(args, work, f"{scene}_partition", dict(common,
                    CHECK_ROLE="partition", CHECK_CORNER=corner, CHECK_TOP=PARTITION,
                    CHECK_SDC=sdcs[f"{PARTITION}:{mode}"], CHECK_NETLISTS=netlists[PARTITION],
                    CHECK_SPEFS=f". {spefs[f'{PARTITION}:{corner}']}",
                    CHECK_QUERIES=str(work / f"{scene}_partition.queries")),
                    not args.from_logs)
                partition_wns, partition = read_log(partition_log, ["queries"])
            except (Unreadable, KeyError) as error:
                problems.append(f"{mode}/{corner}: {error}")
                continue
            top_answers.setdefault("top_signoff", top_answers["top"])

            # Each session must answer every one of its queries exactly once.
            asked_top = [line.split("\t", 1)[0] for line in top_queries]
            asked_partition = [line.split("\t", 1)[0] for line in partition_queries]
            answers = {}
            complete = True
            for session, (_, records), asked in [(name, found, asked_top) for name, found in top_answers.items()] + \
                    [("partition", (partition_wns, partition), asked_partition)]:
                answers[session] = {}
                for record in records["queries"]:
                    if record["id"] in answers[session]:
                        problems.append(f"{mode}/{corner}: query {record['id']} answered twice in {session}")
                    answers[session][record["id"]] = record
                unanswered = [identifier for identifier in asked if identifier not in answers[session]]
                if unanswered:
                    problems.append(f"{mode}/{corner}: no answer in {session} to {' '.join(unanswered)}")
                    complete = False
            if not complete:
                continue
            levels_wns.append((mode, corner, flat_wns, top_answers["top"][0], top_answers["top_signoff"][0],
                               partition_wns))

            # TABLE ROWS
            for path in paths:
                key = f"{path['class']}_{path['check']}{path['rank']}"
                segments = [answers["partition"][identifier] for identifier in segment_ids[key]]
                partition_slack = None
                if segments and all(segment["slack"] is not None for segment in segments):
                    partition_slack = min(segment["slack"] for segment in segments)
                rows.append(dict(path, mode=mode, corner=corner, top=answers["top"][f"{key}_top"]["slack"],
                                 signoff=answers["top_signoff"][f"{key}_top"]["slack"],
                                 partition=partition_slack, segments=len(segments)))

    # FINDINGS
    # A path that the top alone does not time, or times kinder than flat
    # timing by more than the tolerance, is a fault of the views or the
    # constraints. The partition alone and the view that sign-off reads
    # are compared for information only.
    faults = []
    for row in rows:
        if row["top"] is None:
            faults.append((row, f"flat {row['slack']:+.3f} ns, the top alone times no such path"))
        elif row["slack"] < row["top"] - args.tolerance:
            faults.append((row, f"flat {row['slack']:+.3f} ns, top alone {row['top']:+.3f} ns "
                                f"(flat timing tighter by {row['top'] - row['slack']:.3f} ns)"))

    # REPORT
    report = work / "boundary_timing.rpt"
    lines = ["Worst slack of each session (ns); top(s/o) is the top alone through the view that sign-off reads", "",
             f"{'mode':6} {'corner':6} {'check':6} {'flat':>8} {'top':>8} {'top(s/o)':>8} {'partition':>9}"]
    for mode, corner, flat_wns, top_wns, signoff_wns, partition_wns in levels_wns:
        for check in CHECKS:
            lines.append(f"{mode:6} {corner:6} {check:6} {flat_wns[check]:+8.3f} {top_wns[check]:+8.3f} "
                         f"{signoff_wns[check]:+8.3f} {partition_wns[check]:+9.3f}")
    lines += ["", f"Worst {args.count} paths of each class and check across a partition boundary (slack in ns)", "",
              f"{'mode':6} {'corner':6} {'class':17} {'check':8} {'rank':>4} {'role':13} {'flat':>8} {'top':>8} "
              f"{'top(s/o)':>8} {'partition':>9}  startpoint > boundary pins > endpoint"]
    for row in rows:
        crossings = " > ".join(f"{pin} ({side})" for pin, side in row["crossings"])
        partition = slack_text(row["partition"]) if row["segments"] else "-"
        lines.append(f"{row['mode']:6} {row['corner']:6} {row['class']:17} {row['check']:8} {row['rank']:4} "
                     f"{row['role']:13} {row['slack']:+8.3f} {slack_text(row['top']):>8} "
                     f"{slack_text(row['signoff']):>8} {partition:>9}  {row['start']} > {crossings} > {row['end']}")
    lines += ["", f"Faults: the top alone does not time a path, or flat timing is tighter by over {args.tolerance} ns", ""]
    lines += [f"{row['mode']}/{row['corner']} {row['class']} {row['check']} {row['rank']} "
              f"({row['start']} to {row['end']}): {text}" for row, text in faults] or ["none"]
    lines += ["", "Problems", ""] + (problems or ["none"])
    report.write_text("\n".join(lines) + "\n")

    # SUMMARY
    # Per scene, class and check: paths compared, those that the top alone
    # does not time, those tighter flat than at the top alone by over the
    # tolerance, and the least of flat minus each level's slack.
    print(f"  {'mode':6} {'corner':6} {'class':17} {'check':8} {'paths':>5} {'unseen':>6} {'tighter':>7} "
          f"{'flat-top':>8} {'flat-top(s/o)':>13} {'flat-part':>9}")
    for mode, corner, *_ in levels_wns:
        for name, checks in CLASSES.items():
            for check in checks:
                scene = [row for row in rows
                         if (row["mode"], row["corner"], row["class"], row["check"]) == (mode, corner, name, check)]
                unseen = sum(1 for row in scene if row["top"] is None)
                tighter = sum(1 for row, _ in faults if row in scene and row["top"] is not None)
                gaps = [worst([row["slack"] - row[level] for row in scene if row[level] is not None])
                        for level in ("top", "signoff", "partition")]
                print(f"  {mode:6} {corner:6} {name:17} {check:8} {len(scene):5} {unseen:6} {tighter:7} "
                      f"{gaps[0]:>8} {gaps[1]:>13} {gaps[2]:>9}")
    for row, text in faults:
        print(f"  fault: {row['mode']}/{row['corner']} {row['class']} {row['check']} {row['rank']} "
              f"({row['start']} to {row['end']}): {text}")
    for line in problems:
        print(f"  {line}")

    # JUDGEMENT
    scenes = len(modes) * len(args.corners)
    summary = (f"{len(rows)} boundary paths in {len(levels_wns)} of {scenes} scenes, {len(faults)} where the top "
               f"alone times no such path or flat timing is tighter by over {args.tolerance} ns; table in {report}")
    if problems or len(levels_wns) != scenes:
        print(f"boundary_timing: FAIL, {problems[0] if problems else 'a scene is missing'}; {summary}")
        sys.exit(1)
    if faults:
        row, text = faults[0]
        reason = "the top alone times no such path" if row["top"] is None else "flat timing tighter than the top alone"
        print(f"boundary_timing: FAIL, {reason} at {row['mode']}/{row['corner']} {row['class']} {row['check']} "
              f"{row['rank']}; {summary}")
        sys.exit(1)
    print(f"boundary_timing: PASS, {summary}")


if __name__ == "__main__":
    main()
