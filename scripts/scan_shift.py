#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(.*)$")
SEGMENT = re.compile(r"(u_\w+)/scan_in\[(\d+)\]")
RESULT_LINE = re.compile(r"^SCAN chain (\d+) expected (-?\d+) measured (-?\d+) unknown (\d+)$", re.M)
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s", re.M)


def fail(level, message):
    print(f"scan_shift {level}: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    """{index: (own flops, [(instance, block chain)])} from the stitcher's report."""
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        index, _domain, flops, rest = match.groups()
        segments = [(instance, int(chain)) for instance, chain in SEGMENT.findall(rest)]
        chains[int(index)] = (int(flops), segments)
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, help="what the netlist is, for the summary")
    parser.add_argument("--netlist", required=True, help="the level's own netlist")
    parser.add_argument("--chains", required=True, help="the level's scan chain report")
    parser.add_argument("--block-netlist", default="", help="the hardened partition's netlist, at the top")
    parser.add_argument("--block-chains", default="", help="the partition's scan chain report, at the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    level = args.level

    # EXPECTED LENGTHS
    try:
        chains = read_chains(args.chains)
        block_chains = read_chains(args.block_chains) if args.block_chains else {}
    except (OSError, ValueError) as error:
        fail(level, str(error))
    if sorted(chains) != list(range(len(chains))):
        fail(level, f"chains are not numbered 0 to {len(chains) - 1} in {args.chains}")
    expected = {}
    for index, (flops, segments) in chains.items():
        length = flops
        for instance, block_chain in segments:
            if block_chain not in block_chains:
                fail(level, f"chain {index} passes {instance} chain {block_chain}, which has no report")
            length += block_chains[block_chain][0]
        expected[index] = length

    # Every scan flop of the netlist must sit on some chain of the report.
    netlists = [args.netlist] + ([args.block_netlist] if args.block_netlist else [])
    for path in netlists:
        if not pathlib.Path(path).is_file():
            fail(level, f"no netlist {path}")
    own_flops = len(SCAN_FLOP.findall(pathlib.Path(args.netlist).read_text()))
    chained = sum(flops for flops, _ in chains.values())
    if own_flops != chained:
        fail(level, f"the netlist holds {own_flops} scan flops and its chains {chained}")

    # SIMULATION
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    files = work / f"{level}.f"
    sources = [str(pathlib.Path(path).absolute()) for path in args.models + netlists + [args.bench]]
    files.write_text("\n".join(sources) + "\n")
    command = shlex.split(args.simulator.format(top=f"scan_shift_{level}", files=files))
    command += [f"+seed={args.seed}"] + [f"+length{index}={length}" for index, length in sorted(expected.items())]
    log = work / f"{level}.log"
    with open(log, "w") as handle:
        run = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    results = {int(index): (int(want), int(got), int(unknown)) for index, want, got, unknown in RESULT_LINE.findall(text)}
    if run.returncode != 0:
        fail(level, f"the simulator exited with {run.returncode}, see {log}")
    if sorted(results) != sorted(expected):
        fail(level, f"results for {len(results)} of {len(expected)} chains, see {log}")

    # JUDGEMENT
    broken = []
    for index, (want, got, unknown) in sorted(results.items()):
        if got == want:
            continue
        if got < 0:
            broken.append(f"chain {index} passes no pattern ({unknown} unknown bits at its output)")
        else:
            broken.append(f"chain {index} is {got} long, not {want}")
    for line in broken:
        print(f"  {line}")
    total = sum(expected.values())
    if broken:
        fail(level, f"{len(broken)} of {len(expected)} chains broken ({total} flops, {args.stage})")
    print(f"scan_shift {level}: PASS, {len(expected)} chains, {total} flops shifted ({args.stage})")


if __name__ == "__main__":
    main()
