#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

SUMMARY = re.compile(r"^XCHECK samples (\d+) unknown (\d+) high_in_reset (\d+) ts_ready (\S+)$", re.M)
EVENT = re.compile(r"^XCHECK +(\S+ ns) (.*)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="a name for the run's files")
    parser.add_argument("--inputs", default="", help="what is simulated, for the summary")
    parser.add_argument("--files", nargs="+", required=True, help="models and design, package first")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    name = f"reset_xcheck {args.label}"

    missing = [path for path in args.files + [args.bench] if not pathlib.Path(path).is_file()]
    if missing:
        print(f"{name}: FAIL, missing {' '.join(missing)}")
        sys.exit(1)

    # SIMULATION
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    files = work / f"{args.label}.f"
    sources = [str(pathlib.Path(path).absolute()) for path in args.files + [args.bench]]
    files.write_text("\n".join(sources) + "\n")
    command = shlex.split(args.simulator.format(top="reset_xcheck_tb", files=files))
    log = work / f"{args.label}.log"
    with open(log, "w") as handle:
        run = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()

    # JUDGEMENT
    found = SUMMARY.search(text)
    if run.returncode != 0 or not found:
        print(f"{name}: FAIL, the simulator exited with {run.returncode} and no summary, see {log}")
        sys.exit(1)
    samples, unknown, high, ready = found.groups()
    for time, event in EVENT.findall(text)[:10]:
        print(f"  {time}: {event}")
    inputs = f", {args.inputs}" if args.inputs else ""
    if int(samples) == 0 or int(unknown) or int(high):
        print(f"{name}: FAIL, {unknown} unknown and {high} high-in-reset samples of the control outputs "
              f"in {samples} core cycles{inputs}, see {log}")
        sys.exit(1)
    note = "" if ready == "1" else f" (ts_ready ended at {ready})"
    print(f"{name}: PASS, no control output unknown, or high in reset, over {samples} core cycles "
          f"from reset{inputs}{note}")


if __name__ == "__main__":
    main()
