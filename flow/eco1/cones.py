#!/usr/bin/env python3
"""Cones of a functional ECO, from three flat netlists.

The release's synthesized netlist and the patched RTL's synthesized netlist
give the registers, clock gates, macro and block inputs and output ports
whose next state differs: the pin's cone differs in structure. The routed
netlist of the release gives the nets that already carry each function.
Every changed pin is tied to a routed net of the same function where one
exists, or to a copy of the new netlist's gates, and the copies reach down
to such nets. A patch netlist (--rectify) may give a changed pin its new
function as a correction around the release's net at that pin: its cells
are copied as written, and each of its outputs must be proved equal to the
patched RTL's function at the pin. The result is a Tcl file of edits for
the layout session and a plain report.

Structure is compared with buffers and delay cells taken as wires and drive
strengths ignored, so the routed netlist's repair buffers and resized gates
still match. Gate and net names of the two syntheses differ; register and
clock-gate names match.
"""

import argparse
import collections
import random
import re
import subprocess
import sys

OUTPUT_PINS_STD = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dllrq|slgcp|dlhq|dllq|dfrbpq|sdfrbpq)")
TRANSPARENT = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
NO_LOGIC = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+)$")
CLOCK_PINS = {"CLK"}
SCAN_ONLY_PINS = {"SCD", "SCE"}


def die(message):
    sys.exit(f"cones.py: {message}")


def lef_outputs(paths):
    """Output pins of each LEF macro."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    """A flat gate netlist: instances with pin-to-net maps, ports."""

    def __init__(self, path, outputs, widths):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self.cells = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "reg"):
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[net_name(left)] = net_name(right)
            else:
                self.instance(statement, widths)
        self.outputs_of = outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outs = self.output_pins(master)
            for pin, net in pins.items():
                if pin in outs:
                    if net in self.driver:
                        die(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def statements(body):
        depth = 0
        start = 0
        escaped = False
        for index, char in enumerate(body):
            if escaped:
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                yield body[start:index].strip()
                start = index + 1

    def declare(self, kind, text):
        match = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(.*)", text, re.S)
        names = [net_name(name) for name in match.group(4).split(",")]
        bits = []
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(name)
        (self.inputs if kind == "input" else self.outputs).update(bits)

    def instance(self, statement, widths):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            die(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections, re.S):
            if not net.strip():
                continue
            nets = split_concat(net)
            if len(nets) == 1 and not net.strip().startswith("{"):
                width = widths.get((master, pin))
                if width and width > 1:
                    die(f"{name}.{pin}: a bus pin on one net")
                pins[pin] = nets[0]
            else:
                for offset, bit in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = bit
        self.cells[name] = (master, pins)

    def output_pins(self, master):
        if master.startswith("sg13g2_"):
            return OUTPUT_PINS_STD
        if master not in self.outputs_of:
            die(f"no LEF for {master}")
        return self.outputs_of[master]

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net


def liberty_functions(path):
    """Each cell's output pin functions from a Liberty file."""
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[(cell, pin)] = parse_function(match.group(1))
    return functions


def parse_function(text):
    """A Liberty function as a tree: ('var', name), ('const', v), (op, args)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*+^()&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                die(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def product():
        node = primary()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        die(f"unparsed function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


def base_master(master):
    return re.sub(r"_\d+$", "", master)


def is_boundary(master):
    """Cells whose outputs start a cone: registers, gates, latches, macros."""
    return not master.startswith("sg13g2_") or bool(SEQUENTIAL.match(master))


class Hasher:
    """Structural signature of each net, interned to integers."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def key(self, item):
        if item not in self.table:
            self.table[item] = len(self.table)
        return self.table[item]

    def of(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            signature, pending = self.step(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = signature
            stack.pop()
        return self.memo[net]

    def step(self, net):
        if net in ("1'b0", "1'h0"):
            return self.key(("const", 0)), []
        if net in ("1'b1", "1'h1"):
            return self.key(("const", 1)), []
        if net in self.netlist.inputs:
            return self.key(("port", net)), []
        if net not in self.netlist.driver:
            return self.key(("undriven", net)), []
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        if master in TIE:
            return self.key(("const", TIE[master])), []
        if is_boundary(master):
            return self.key(("leaf", name, pin)), []
        inputs = sorted((p, self.netlist.resolve(n)) for p, n in pins.items() if p not in self.netlist.output_pins(master))
        pending = [n for _, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        if TRANSPARENT.match(master):
            return self.memo[inputs[0][1]], []
        return self.key(("gate", base_master(master), pin, tuple((p, self.memo[n]) for p, n in inputs))), []


# RANDOM SIGNATURES
# Every leaf (register output, port, macro or block output) takes the same
# random bits in each netlist, in blocks of several densities of ones, so
# that wide decodes are hit too. Equal signatures only nominate a pair; the
# solver decides it.
BLOCK_BITS = 512
DENSITIES = [(1, 1)] * 8 + [(1, 3), (0, 3), (1, 5), (0, 5), (1, 2), (0, 2), (1, 4), (0, 4)]
WIDTH = BLOCK_BITS * len(DENSITIES)
MASK = (1 << WIDTH) - 1


def leaf_bits(key):
    generator = random.Random("/".join(map(str, key)))
    value = 0
    for index, (ones, depth) in enumerate(DENSITIES):
        word = generator.getrandbits(BLOCK_BITS)
        for _ in range(depth - 1):
            other = generator.getrandbits(BLOCK_BITS)
            word = word & other if ones else word | other
        if depth > 1 and ones == 0:
            word = word
        value |= word << (index * BLOCK_BITS)
    return value


class Logic:
    """Signatures and solver terms of the nets of one netlist."""

    def __init__(self, netlist, functions, tag):
        self.netlist = netlist
        self.functions = functions
        self.tag = tag
        self.bits = {}

    def leaf(self, net):
        net = self.netlist.resolve(net)
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.netlist.driver:
            return ("undriven", net)
        name, pin = self.netlist.driver[net]
        master = self.netlist.cells[name][0]
        if master in TIE:
            return ("const", TIE[master])
        if is_boundary(master):
            return ("leaf", name, pin)
        return None

    def gate(self, net):
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[name]
        function = self.functions.get((master, pin))
        if function is None:
            die(f"no Liberty function for {master}/{pin}")
        inputs = {p: self.netlist.resolve(n) for p, n in pins.items() if p not in self.netlist.output_pins(master)}
        return function, inputs

    def walk(self, net, memo, at_leaf, at_gate):
        """Each net of a cone in post-order: at_leaf(leaf) and
        at_gate(function, inputs) give a net's value into memo."""
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = at_leaf(leaf)
                stack.pop()
                continue
            function, inputs = self.gate(current)
            pending = [n for n in inputs.values() if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = at_gate(function, inputs)
            stack.pop()
        return memo[net]

    def signature(self, net):
        def at_leaf(leaf):
            if leaf[0] == "alias":
                return leaf[1].signature(leaf[2])
            return (MASK if leaf[1] else 0) if leaf[0] == "const" else leaf_bits(leaf)

        return self.walk(
            net, self.bits, at_leaf,
            lambda function, inputs: evaluate(function, {p: self.bits[n] for p, n in inputs.items()}, MASK))

    def term(self, net, lines, leaves, cache):
        """The solver term of a net; definitions of its cone go to lines."""
        terms = cache.setdefault(self.tag, {})

        def at_leaf(leaf):
            if leaf[0] == "alias":
                return leaf[1].term(leaf[2], lines, leaves, cache)
            if leaf[0] == "const":
                return "true" if leaf[1] else "false"
            if leaf not in leaves:
                leaves[leaf] = f"l{len(leaves)}"
                lines.append(f"(declare-const {leaves[leaf]} Bool)")
            return leaves[leaf]

        def at_gate(function, inputs):
            name = f"{self.tag}{len(lines)}"
            lines.append(f"(define-fun {name} () Bool {smt(function, {p: terms[n] for p, n in inputs.items()})})")
            return name

        return self.walk(net, terms, at_leaf, at_gate)


class PatchLogic(Logic):
    """The patch netlist's nets over the two syntheses' leaves: a port net
    or a register output is the leaf of that name, and an old pin's net is
    the release netlist's net at that pin."""

    def __init__(self, netlist, functions, tag, old_logic, old):
        super().__init__(netlist, functions, tag)
        self.old_logic = old_logic
        self.old = old

    def leaf(self, net):
        kind, name = patch_input(net)
        if kind in (None, "d"):
            if net not in self.netlist.driver:
                die(f"patch net {net} has no driver and names no input")
            return None
        if kind == "port":
            return ("port", name)
        cell, pin = name
        if kind == "q":
            return ("leaf", cell, pin)
        if cell not in self.old.cells or pin not in self.old.cells[cell][1]:
            die(f"patch input {net}: the release netlist has no pin {cell}/{pin}")
        return ("alias", self.old_logic, self.old.resolve(self.old.cells[cell][1][pin]))


def patch_input(net):
    """The kind and target of a patch netlist's net: (port, NAME),
    (q, (CELL, PIN)), (old, (CELL, PIN)), (d, (CELL, PIN)) or (None, None)."""
    match = re.match(r"^(port|q|old|d):(.+)$", net)
    if not match:
        return None, None
    if match.group(1) == "port":
        return "port", match.group(2)
    cell, _, pin = match.group(2).rpartition("/")
    if not cell or not pin:
        die(f"patch net {net} names no CELL/PIN")
    return match.group(1), (cell, pin)


class Solver:
    """Exact comparison of nets of two netlists, by one solver run per batch."""

    def __init__(self, solver):
        self.solver = solver
        self.lines = []
        self.leaves = {}
        self.queries = []
        self.cache = {}

    def ask(self, logic_a, net_a, logic_b, net_b):
        a = logic_a.term(net_a, self.lines, self.leaves, self.cache)
        b = logic_b.term(net_b, self.lines, self.leaves, self.cache)
        self.queries.append((a, b))
        return len(self.queries) - 1

    def run(self):
        """True where the two nets are equal, False where not, None if undecided."""
        if not self.queries:
            return []
        script = ["(set-option :timeout 20000)"] + self.lines
        for a, b in self.queries:
            script += ["(push)", f"(assert (not (= {a} {b})))", "(check-sat)", "(pop)"]
        result = subprocess.run([self.solver, "-in", "-smt2"], input="\n".join(script) + "\n",
                                capture_output=True, text=True, check=False)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        if len(answers) != len(self.queries) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            die(f"solver: {len(answers)} answers for {len(self.queries)} queries: {result.stdout[:200]} {result.stderr[:200]}")
        verdicts = [True if a == "unsat" else False if a == "sat" else None for a in answers]
        self.lines, self.leaves, self.queries, self.cache = [], {}, [], {}
        return verdicts


def endpoints(netlist):
    """Every pin that ends a cone: inputs of boundary cells, output ports."""
    for name, (master, pins) in netlist.cells.items():
        if not is_boundary(master):
            continue
        outs = netlist.output_pins(master)
        for pin, net in pins.items():
            if pin not in outs:
                yield (name, pin), net
    for port in netlist.outputs:
        yield ("port", port), port


def odb_name(text):
    """A Verilog name as the layout database keeps it, brackets escaped, so
    that netlists and parasitics written from the layout name the cell as
    they name the release's cells."""
    return text.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--routed", required=True, help="the release's routed netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells, macros and blocks")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--solver", default="z3", help="an SMT-LIB 2 solver that reads its script on stdin")
    parser.add_argument("--prefix", default="eco1_", help="prefix of copied gate and net names")
    parser.add_argument("--rectify", help="a patch netlist that gives changed pins their new function around the old")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True, help="plain report to write")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    widths = {}
    old = Netlist(args.old, outputs, widths)
    new = Netlist(args.new, outputs, widths)
    routed = Netlist(args.routed, outputs, widths)

    table = {}
    old_hash = Hasher(old, table)
    new_hash = Hasher(new, table)
    routed_hash = Hasher(routed, table)
    functions = liberty_functions(args.liberty)
    old_logic = Logic(old, functions, "a")
    new_logic = Logic(new, functions, "b")
    routed_logic = Logic(routed, functions, "c")
    solver = Solver(args.solver)

    # CHANGED PINS
    # A pin whose cone differs in structure is compared by its signature,
    # and the solver decides the pins whose signatures agree.
    changed = []
    new_cells = []
    restructured = []
    undecided = []
    queries = []
    for (name, pin), net in sorted(endpoints(new)):
        if name != "port" and name not in old.cells:
            if name not in new_cells:
                new_cells.append(name)
            continue
        if name == "port":
            old_net = pin if pin in old.outputs else None
        else:
            if old.cells[name][0] != new.cells[name][0]:
                die(f"{name} is {old.cells[name][0]} in the release and {new.cells[name][0]} after the patch")
            old_net = old.cells[name][1].get(pin)
        if old_net is None:
            changed.append((name, pin, net))
            continue
        if old_hash.of(old_net) == new_hash.of(net):
            continue
        if old_logic.signature(old_net) != new_logic.signature(net):
            changed.append((name, pin, net))
            continue
        queries.append(((name, pin, net), solver.ask(old_logic, old_net, new_logic, net)))
    verdicts = solver.run()
    for item, index in queries:
        if verdicts[index] is True:
            restructured.append(item)
        else:
            changed.append(item)
            if verdicts[index] is None:
                undecided.append(item)
    changed.sort()

    # PATCH NETLIST
    # Each output gives a changed pin its new function around the release's
    # net at that pin. The solver must prove every output equal to the
    # patched RTL's function at its pin; anything else stops the ECO.
    patched = {}
    patch = None
    if args.rectify:
        patch = Netlist(args.rectify, outputs, widths)
        for net in set(patch.loads) | set(patch.driver):
            kind, target = patch_input(net)
            if kind == "d":
                if net not in patch.driver:
                    die(f"patch output {net} has no driver")
                if net in patch.loads:
                    die(f"patch output {net} is also read inside the patch")
                patch.outputs.add(net)
            elif kind is not None:
                if net in patch.driver:
                    die(f"patch input {net} is driven inside the patch")
                patch.inputs.add(net)
            elif net not in patch.driver:
                die(f"patch net {net} has no driver and names no input")
        for name, (master, _) in patch.cells.items():
            if is_boundary(master) or master in TIE:
                die(f"patch cell {name} is a {master}: the patch holds combinational gates only")
        patch_logic = PatchLogic(patch, functions, "p", old_logic, old)
        changed_at = {(name, pin): net for name, pin, net in changed}
        patch_queries = []
        for net in sorted(patch.outputs):
            target = patch_input(net)[1]
            if target not in changed_at:
                die(f"patch output {net}: {target[0]}/{target[1]} is not a changed pin")
            patch_queries.append((target, net, solver.ask(patch_logic, net, new_logic, changed_at[target])))
        verdicts = solver.run()
        for target, net, index in patch_queries:
            if verdicts[index] is not True:
                outcome = "undecided" if verdicts[index] is None else "differs"
                die(f"patch output {net}: {outcome} from the patched RTL's netlist at {target[0]}/{target[1]}")
            patched[target] = net
        print(f"cones.py: {len(patched)} patch outputs proved equal to the patched RTL's netlist")

    removed_cells = sorted(name for name, (master, _) in old.cells.items()
                           if is_boundary(master) and name not in new.cells)
    for name in new_cells:
        if name in routed.cells:
            die(f"new cell {name} already stands in the routed netlist")

    # NETS OF THE ROUTED LAYOUT BY FUNCTION
    # Each function's nets, fewest loads first.
    by_function = collections.defaultdict(list)
    for net in set(routed.driver) | routed.inputs:
        if net in routed.assigns:
            continue
        by_function[routed_hash.of(net)].append(net)
    # Port nets come last: a port keeps its one buffer.
    def preference(net):
        return (net in routed.inputs or net in routed.outputs, len(routed.loads.get(net, [])), net)

    for nets in by_function.values():
        nets.sort(key=preference)

    # NETS OF THE ROUTED LAYOUT BY SIGNATURE
    # For each net of the changed cones with no routed net of its structure,
    # the routed nets of its signature are asked of the solver, fewest loads
    # first, and the first proved equal serves.
    by_signature = collections.defaultdict(list)
    for net in set(routed.driver) | routed.inputs:
        if net in routed.assigns or routed_logic.leaf(net) is not None and net not in routed.inputs:
            continue
        by_signature[routed_logic.signature(net)].append(net)
    for nets in by_signature.values():
        nets.sort(key=preference)
    proved = {}
    cone = []
    seen = set()
    stack = [new.resolve(net) for name, pin, net in changed if (name, pin) not in patched]
    for name in new_cells:
        master, pins = new.cells[name]
        stack += [new.resolve(n) for p, n in pins.items() if p not in new.output_pins(master)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if new_logic.leaf(net) is not None or new_hash.of(net) in by_function:
            continue
        cone.append(net)
        _, inputs = new_logic.gate(net)
        stack += list(inputs.values())
    pending = []
    for net in cone:
        for candidate in by_signature.get(new_logic.signature(net), [])[:2]:
            pending.append((net, candidate, solver.ask(new_logic, net, routed_logic, candidate)))
    verdicts = solver.run()
    for net, candidate, index in pending:
        if verdicts[index] is True and net not in proved:
            proved[net] = candidate

    # RESOLUTION
    # A net of the new netlist becomes a routed net of its function, a new
    # cell's output, or the output of a copied gate.
    copies = {}
    copy_order = []
    net_ref = {}
    clock_pins = []

    def reference(net):
        net = new.resolve(net)
        if net in net_ref:
            return net_ref[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_ref:
                stack.pop()
                continue
            signature = new_hash.of(current)
            driver = new.driver.get(current)
            if driver and driver[0] in new_cells:
                net_ref[current] = ("new", args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", current), driver)
                stack.pop()
                continue
            if signature in by_function:
                net_ref[current] = ("routed", by_function[signature][0])
                stack.pop()
                continue
            if current in proved:
                net_ref[current] = ("routed", proved[current])
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1") or (driver and new.cells[driver[0]][0] in TIE):
                value = 1 if current in ("1'b1", "1'h1") or (driver and TIE.get(new.cells[driver[0]][0]) == 1) else 0
                net_ref[current] = ("const", value)
                stack.pop()
                continue
            if driver is None:
                die(f"net {current} of the new netlist has no driver and no routed twin")
            name, pin = driver
            master, pins = new.cells[name]
            if is_boundary(master):
                die(f"{name} of the new netlist is in the release but has no routed net on {pin}")
            ins = [(p, new.resolve(n)) for p, n in sorted(pins.items()) if p not in new.output_pins(master)]
            if TRANSPARENT.match(master):
                inner = ins[0][1]
                if inner not in net_ref:
                    stack.append(inner)
                    continue
                net_ref[current] = net_ref[inner]
                stack.pop()
                continue
            pending = [n for _, n in ins if n not in net_ref]
            if pending:
                stack.extend(pending)
                continue
            copy = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
            copies[copy] = (master, pin, [(p, net_ref[n]) for p, n in ins])
            copy_order.append(copy)
            net_ref[current] = ("copy", args.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", current).strip("_"), (copy, pin))
            stack.pop()
        return net_ref[net]

    # The patch's cells are copied as written. Its inputs are the routed
    # net at the old pin, a routed net of the port or register output, or
    # a new flop's output.
    patch_ref = {}
    patch_cells = []

    def patch_reference(net):
        net = patch.resolve(net)
        if net in patch_ref:
            return patch_ref[net]
        kind, target = patch_input(net)
        if kind == "old":
            cell, pin = target
            if cell not in routed.cells or pin not in routed.cells[cell][1]:
                die(f"patch input {net}: the routed netlist has no pin {cell}/{pin}")
            patch_ref[net] = ("routed", routed.resolve(routed.cells[cell][1][pin]))
        elif kind == "q" and target[0] in new_cells:
            cell, pin = target
            if pin not in new.cells[cell][1]:
                die(f"patch input {net}: the new cell {cell} has no pin {pin}")
            patch_ref[net] = reference(new.cells[cell][1][pin])
        elif kind in ("q", "port"):
            key = ("port", target) if kind == "port" else ("leaf", target[0], target[1])
            nets = by_function.get(table.get(key), [])
            if not nets:
                die(f"patch input {net}: no routed net carries it")
            patch_ref[net] = ("routed", nets[0])
        else:
            name, pin = patch.driver[net]
            master, pins = patch.cells[name]
            copy = args.prefix + name
            if copy not in copies:
                ins = [(p, patch_reference(n)) for p, n in sorted(pins.items()) if p not in patch.output_pins(master)]
                copies[copy] = (master, pin, ins)
                copy_order.append(copy)
                patch_cells.append(copy)
            patch_ref[net] = ("copy", args.prefix + "net_" + name, (copy, pin))
        return patch_ref[net]

    connections = []
    for name, pin, net in changed:
        if pin in CLOCK_PINS:
            die(f"clock pin {name}/{pin} changed: the ECO moves no existing clock pin")
        if (name, pin) in patched:
            connections.append(("reconnect", name, pin, patch_reference(patched[(name, pin)])))
        else:
            connections.append(("reconnect", name, pin, reference(net)))
    for name in new_cells:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in new.output_pins(master):
                continue
            if pin in CLOCK_PINS:
                source = new.resolve(net)
                driver = new.driver.get(source)
                if driver and driver[0] in new_cells:
                    connections.append(("connect", name, pin, reference(net)))
                elif source in new.inputs:
                    clock_pins.append((name, pin, source))
                else:
                    die(f"{name}/{pin}: a new clock sink on {source}, neither a port nor a new gate")
                continue
            connections.append(("connect", name, pin, reference(net)))

    # EDITS
    def ref_words(ref):
        if ref[0] == "routed":
            return f"routed {tcl_word(ref[1])}"
        if ref[0] == "const":
            return f"const {ref[1]}"
        return f"new {tcl_word(ref[1])}"

    with open(args.edits, "w") as handle:
        handle.write("# Generated by flow/eco1/cones.py from the release's and the patched RTL's\n")
        handle.write("# synthesized netlists and the release's routed netlist; do not edit.\n")
        handle.write(f"# old {args.old}\n# new {args.new}\n# routed {args.routed}\n")
        handle.write("set eco_new_cells {\n")
        for name in new_cells:
            master, pins = new.cells[name]
            outs = [(pin, net_ref[new.resolve(net)][1]) for pin, net in sorted(pins.items())
                    if pin in new.output_pins(master) and new.resolve(net) in net_ref]
            handle.write(f"    {{{tcl_word(odb_name(name))} {master} {{{' '.join(f'{p} {tcl_word(n)}' for p, n in outs)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_copies {\n")
        for copy in copy_order:
            master, pin, ins = copies[copy]
            out_net = next(ref[1] for ref in list(net_ref.values()) + list(patch_ref.values())
                           if ref[0] == "copy" and ref[2] == (copy, pin))
            handle.write(f"    {{{copy} {master} {pin} {tcl_word(out_net)} {{{' '.join(f'{{{p} {ref_words(r)}}}' for p, r in ins)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for kind, name, pin, ref in connections:
            target = f"port {tcl_word(pin)}" if name == "port" else f"{tcl_word(odb_name(name))} {pin}"
            handle.write(f"    {{{kind} {target} {ref_words(ref)}}}\n")
        handle.write("}\n")
        handle.write("set eco_clock_pins {\n")
        for name, pin, source in clock_pins:
            handle.write(f"    {{{tcl_word(odb_name(name))} {pin} {tcl_word(source)}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_removed_registers {{{' '.join(tcl_word(n) for n in removed_cells)}}}\n")
        handle.write(f"set eco_patch_cells {{{' '.join(tcl_word(n) for n in patch_cells)}}}\n")

    # REPORT
    with open(args.report, "w") as handle:
        def out(line=""):
            handle.write(line + "\n")
        out("ECO cones, generated by flow/eco1/cones.py")
        out(f"release synthesis  {args.old}: {len(old.cells)} cells")
        out(f"patched synthesis  {args.new}: {len(new.cells)} cells")
        out(f"release routed     {args.routed}: {len(routed.cells)} cells")
        out()
        per_register = collections.defaultdict(list)
        for name, pin, _ in changed:
            per_register[name].append(pin)
        out(f"changed pins of release cells: {len(changed)} on {len(per_register)} cells")
        for name in sorted(per_register):
            master = "port" if name == "port" else old.cells[name][0]
            out(f"  {name}  {master}  {' '.join(sorted(per_register[name]))}")
        out()
        out(f"pins restructured by synthesis and proved unchanged: {len(restructured)}")
        out(f"pins the solver left undecided, carried as changed: {len(undecided)}")
        for name, pin, _ in undecided:
            out(f"  {name}/{pin}")
        out(f"new nets matched to routed nets by the solver: {len(proved)}")
        out()
        if patch is not None:
            out(f"patch netlist {args.rectify}: {len(patch.cells)} cells, {len(patched)} changed pins")
            out(f"  each output proved equal to the patched RTL's netlist at its pin by the solver")
            for name, pin in sorted(patched):
                out(f"  {name}/{pin}")
            out(f"changed pins copied from the patched RTL's netlist: {len(changed) - len(patched)}")
            out()
        out(f"new cells: {len(new_cells)}")
        for name in new_cells:
            out(f"  {name}  {new.cells[name][0]}")
        out()
        counts = collections.Counter(copies[c][0] for c in copy_order)
        out(f"copied gates: {len(copy_order)}")
        for master, count in sorted(counts.items()):
            out(f"  {count:5d}  {master}")
        routed_refs = sorted({ref[1] for ref in list(net_ref.values()) + list(patch_ref.values()) if ref[0] == "routed"})
        out()
        out(f"routed nets that the new logic reads: {len(routed_refs)}")
        out(f"new clock sinks on the core clock: {len(clock_pins)}")
        for name, pin, source in clock_pins:
            out(f"  {name}/{pin}  {source}")
        out(f"release registers gone after the patch: {len(removed_cells)}")
        for name in removed_cells:
            out(f"  {name}")
    print(f"cones.py: {len(changed)} changed pins ({len(patched)} by the patch netlist), {len(new_cells)} new cells, "
          f"{len(copy_order)} copied gates ({len(patch_cells)} of the patch), "
          f"{len(clock_pins)} new clock sinks")


if __name__ == "__main__":
    main()
