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
MARK_LINE = re.compile(r"^CAPTURE mark (\d+) chain (\d+) position (\d+) loaded (\S) unloaded (\S)$", re.M)
CHANGED_LINE = re.compile(r"^CAPTURE changed (\d+) of (\d+) flops$", re.M)
ASSERTED_LINE = re.compile(r"^CAPTURE reset pins asserted (\d+)$", re.M)
RESET_PIN_LINE = re.compile(r"^CAPTURE reset pin .*$", re.M)
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATIONS = ("module", "endmodule", "input", "output", "inout", "wire", "assign")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")


def fail(label, message):
    print(f"{label}: FAIL, {message}")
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


def read_instances(path):
    """{name: (cell, {pin: net, or a bus as [nets], most significant first})}"""
    instances = {}
    for statement in pathlib.Path(path).read_text().split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = [bit.strip() for bit in net[1:-1].split(",")] if net.startswith("{") else net
        instances[name] = (cell, pins)
    return instances


def bus_bit(net, bit):
    return net[len(net) - 1 - bit] if isinstance(net, list) else f"{net}[{bit}]"


def chain_positions(instances, block_lengths, chains):
    """{flop: (chain, position from scan_out, inversions to scan_out)} and each
    chain's (traced length, inversions from scan_in to scan_out)."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin == "scan_out" and isinstance(net, list):
                for bit in range(len(net)):
                    drivers[bus_bit(net, bit)] = (name, f"scan_out[{bit}]")
            elif pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    positions = {}
    lengths = {}
    for chain in chains:
        net = f"scan_out[{chain}]"
        position = 0
        inverted = 0
        while not net.startswith("scan_in["):
            if net not in drivers or position > len(instances):
                raise ValueError(f"chain {chain} cannot be traced back from {net}")
            name, pin = drivers[net]
            cell, pins = instances[name]
            # A partition's chain is taken as uninverted, which its own shift
            # simulation shows and the unloaded synchronizer flops confirm.
            if pin.startswith("scan_out["):
                bit = int(pin[9:-1])
                position += block_lengths[bit]
                net = bus_bit(pins["scan_in"], bit)
            elif pin == "Q" and "SCD" in pins:
                positions[name] = (chain, position, inverted)
                position += 1
                net = pins["SCD"]
            elif pin == "X" and BUFFER.match(cell):
                net = pins["A"]
            elif pin == "Y" and INVERTER.match(cell):
                inverted ^= 1
                net = pins["A"]
            else:
                raise ValueError(f"chain {chain} passes {cell} {name}, which neither shifts nor buffers")
        lengths[chain] = (position, inverted)
    return positions, lengths


def synchronizer_marks(instances, positions, lengths, synchronizers):
    """(flop, chain, position, scan_in bit, scan_out bit) for both flops of every
    reset synchronizer, loaded with 0 and expected to unload 1 and 0."""
    marks = []
    for synchronizer in synchronizers:
        flops = [name for name in positions if name.lstrip("\\").startswith(synchronizer + ".")]
        if len(flops) != 2:
            raise ValueError(f"{synchronizer} has {len(flops)} scan flops, not 2")
        second = [name for name in flops if instances[name][1]["D"] in [instances[other][1]["Q"] for other in flops]]
        if len(second) != 1:
            raise ValueError(f"{synchronizer}: no flop takes the other's output")
        first = flops[1 - flops.index(second[0])]
        for flop, unload in ((first, 1), (second[0], 0)):
            chain, position, downstream = positions[flop]
            upstream = lengths[chain][1] ^ downstream
            marks.append((flop, chain, position, upstream, str(unload ^ downstream)))
    return marks


def judge_capture(label, stage, returncode, log, text, marks, chains, total):
    # Raw reset pins stay inactive and scan_mode high, so any flop's reset or
    # set pin that leaves 1 during load, capture or unload was driven from
    # scanned state, and the bench counts each such change. The pins are
    # watched rather than the unloaded states compared, because the SRAMs are
    # written during shift and a flop can capture its reset value anyway.
    asserted = ASSERTED_LINE.findall(text)
    changed = CHANGED_LINE.findall(text)
    found = {int(index): unloaded for index, _, _, _, unloaded in MARK_LINE.findall(text)}
    if returncode != 0:
        fail(label, f"the simulator exited with {returncode}, see {log}")
    if len(asserted) != 1 or len(changed) != 1 or sorted(found) != list(range(len(marks))):
        fail(label, f"incomplete results, see {log}")

    for line in RESET_PIN_LINE.findall(text):
        print(f"  {line.removeprefix('CAPTURE ')}")
    wrong = 0
    for index, (flop, chain, position, _, want) in enumerate(marks):
        if found[index] != want:
            print(f"  {flop} (chain {chain}, position {position}) unloaded {found[index]}, not {want}")
            wrong += 1
    if int(asserted[0]) or wrong or int(changed[0][0]) == 0:
        fail(label, f"{asserted[0]} reset pin changes away from 1, {wrong} synchronizer flops unloaded wrong, "
             f"{changed[0][0]} flops changed by the capture ({total} flops, {stage})")
    synchronizers = f"{len(marks)} synchronizer flops loaded asserting" if marks else "no reset synchronizer"
    print(f"{label}: PASS, {chains} chains, {total} flops, {synchronizers}, no reset pin asserted, "
          f"{changed[0][0]} flops changed by the capture ({stage})")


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
    parser.add_argument("--capture", action="store_true", help="one capture cycle instead of a flush")
    parser.add_argument("--synchronizers", nargs="*", default=[], help="reset synchronizer instances, for --capture")
    args = parser.parse_args()
    level = args.level
    mode = "scan_capture" if args.capture else "scan_shift"
    label = f"{mode} {level}"

    # EXPECTED LENGTHS
    try:
        chains = read_chains(args.chains)
        block_chains = read_chains(args.block_chains) if args.block_chains else {}
    except (OSError, ValueError) as error:
        fail(label, str(error))
    if sorted(chains) != list(range(len(chains))):
        fail(label, f"chains are not numbered 0 to {len(chains) - 1} in {args.chains}")
    expected = {}
    for index, (flops, segments) in chains.items():
        length = flops
        for instance, block_chain in segments:
            if block_chain not in block_chains:
                fail(label, f"chain {index} passes {instance} chain {block_chain}, which has no report")
            length += block_chains[block_chain][0]
        expected[index] = length

    # Every scan flop of the netlist must sit on some chain of the report.
    netlists = [args.netlist] + ([args.block_netlist] if args.block_netlist else [])
    for path in netlists:
        if not pathlib.Path(path).is_file():
            fail(label, f"no netlist {path}")
    own_flops = len(SCAN_FLOP.findall(pathlib.Path(args.netlist).read_text()))
    chained = sum(flops for flops, _ in chains.values())
    if own_flops != chained:
        fail(label, f"the netlist holds {own_flops} scan flops and its chains {chained}")

    # SYNCHRONIZER FLOPS
    # Both flops of each reset synchronizer are loaded with 0, which asserts its
    # domain's reset. After capture the first must hold its constant 1 and the
    # second the first's 0, which shows that the load and the capture reached them.
    marks = []
    if args.capture:
        try:
            instances = read_instances(args.netlist)
            block_lengths = {index: flops for index, (flops, _) in block_chains.items()}
            positions, traced = chain_positions(instances, block_lengths, sorted(expected))
            marks = synchronizer_marks(instances, positions, traced, args.synchronizers)
        except (OSError, ValueError, KeyError) as error:
            fail(label, str(error))
        for index, (length, _) in sorted(traced.items()):
            if length != expected[index]:
                fail(label, f"chain {index} traces to {length} flops in the netlist, not {expected[index]}")

    # SIMULATION
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    files = work / f"{level}.f"
    sources = [str(pathlib.Path(path).absolute()) for path in args.models + netlists + [args.bench]]
    files.write_text("\n".join(sources) + "\n")
    command = shlex.split(args.simulator.format(top=f"{mode}_{level}", files=files))
    command += [f"+seed={args.seed}"] + [f"+length{index}={length}" for index, length in sorted(expected.items())]
    command += [f"+marks={len(marks)}"] if marks else []
    command += [f"+mark{index}={chain},{position},{load}" for index, (_, chain, position, load, _) in enumerate(marks)]
    log = work / f"{level}.log"
    with open(log, "w") as handle:
        run = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    total = sum(expected.values())
    if args.capture:
        judge_capture(label, args.stage, run.returncode, log, text, marks, len(expected), total)
        return
    results = {int(index): (int(want), int(got), int(unknown)) for index, want, got, unknown in RESULT_LINE.findall(text)}
    if run.returncode != 0:
        fail(label, f"the simulator exited with {run.returncode}, see {log}")
    if sorted(results) != sorted(expected):
        fail(label, f"results for {len(results)} of {len(expected)} chains, see {log}")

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
    if broken:
        fail(label, f"{len(broken)} of {len(expected)} chains broken ({total} flops, {args.stage})")
    print(f"scan_shift {level}: PASS, {len(expected)} chains, {total} flops shifted ({args.stage})")


if __name__ == "__main__":
    main()
