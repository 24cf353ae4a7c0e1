"""Functional ECO patch between two netlists"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import zlib
from collections import defaultdict
from pathlib import Path

SIMULATION_BITS = 512
SIMULATION_MASK = (1 << SIMULATION_BITS) - 1


def log(message):
    print(f"patch_netlist: {message}", flush=True)


def fail(message):
    sys.exit(f"patch_netlist: FAIL  {message}")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.compiled = {}

    def output_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def combinational(self):
        outputs = self.output_pins()
        return not self.sequential and len(outputs) == 1 and outputs[0] in self.functions

    def evaluate(self, pin, values, mask):
        if pin not in self.compiled:
            self.compiled[pin] = compile_function(self.functions[pin])
        return eval(self.compiled[pin], {"M": mask}, {"v": values}) & mask


def compile_function(text):
    text = text.strip()
    if text in ("0", "1"):
        return compile("0" if text == "0" else "M", text, "eval")
    if "^" in text and re.search(r"[*+&|]", text):
        raise ValueError(f"function {text} mixes XOR with other operators")
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"v[{match.group(0)!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


def read_liberty(paths):
    cells = {}
    group_start = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        depth = 0
        cell = None
        pin = None
        for line in text.splitlines():
            group = group_start.match(line)
            if group:
                kind, name = group.groups()
                if depth == 1 and kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif depth == 2 and cell and kind in ("pin", "bus"):
                    pin = name
                elif depth == 2 and cell and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell.sequential = True
            else:
                field = attribute.match(line)
                if field and cell:
                    key, value = field.groups()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif depth == 3 and pin and key == "direction":
                        cell.directions[pin] = value.strip()
                    elif depth == 3 and pin and key == "function":
                        cell.functions[pin] = value
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(statement):
    for escaped, name, constant, number, mark in TOKEN.findall(statement):
        if escaped or name:
            yield ("name", escaped or name)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["$const" + bit for bit in bits]


class Netlist:
    """One flat module: cells with their pin nets, ports and net aliases"""

    def __init__(self, path, library, label):
        self.path = path
        self.label = label
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.alias = {}
        self.read(path)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            if cell is None:
                fail(f"{path}: cell {name} uses {master}, which no Liberty file defines")
            for pin, net in pins.items():
                if cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("", port)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def expand(self, items, position):
        kind, value = items[position]
        if kind == "mark" and value == "{":
            bits = []
            position += 1
            while items[position] != ("mark", "}"):
                part, position = self.expand(items, position)
                bits += part
                if items[position] == ("mark", ","):
                    position += 1
            return bits, position + 1
        if kind == "constant":
            return constant_bits(value), position + 1
        if kind != "name":
            raise ValueError(f"unexpected {value}")
        position += 1
        if position < len(items) and items[position] == ("mark", "["):
            high = items[position + 1][1]
            if items[position + 2] == ("mark", ":"):
                low = items[position + 3][1]
                position += 5
            else:
                low = high
                position += 3
        elif value in self.widths:
            high, low = self.widths[value]
        else:
            return [value], position
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)], position

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            items = list(tokens(statement))
            if not items:
                continue
            keyword = items[0][1]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                position = 1
                if items[position][1] == "wire":
                    position += 1
                span = None
                if items[position] == ("mark", "["):
                    span = (items[position + 1][1], items[position + 3][1])
                    position += 5
                names = [value for kind, value in items[position:] if kind == "name"]
                for name in names:
                    if span:
                        self.widths[name] = span
                    if keyword in ("input", "output"):
                        bits, _ = self.expand([("name", name)], 0)
                        (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword == "assign":
                equals = items.index(("mark", "="))
                left, _ = self.expand(items[1:equals], 0)
                right, _ = self.expand(items[equals + 1:], 0)
                for target, source in zip(left, right):
                    if target != source:
                        self.alias[target] = source
                continue
            master, name = items[0][1], items[1][1]
            pins = {}
            position = 3
            while position < len(items) and items[position] == ("mark", "."):
                pin = items[position + 1][1]
                position += 3
                if items[position] == ("mark", ")"):
                    bits = []
                else:
                    bits, position = self.expand(items, position)
                position += 1
                if items[position] == ("mark", ","):
                    position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.cells[name] = (master, pins)
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = self.net(pins[pin])

    def cell(self, name):
        return self.library[self.cells[name][0]]


def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


# Structural signatures. Every net gets the index of a node in a graph shared by all netlists:
# a leaf (register or macro output, input port, undriven net), a constant, or a gate given by
# its truth table over its distinct inputs in index order. Buffers, double inverters, constant
# inputs and inputs that the function ignores fold away, so that pin order, sizing, buffering
# and hold cells do not change a signature.

class Graph:
    def __init__(self):
        self.nodes = []
        self.index = {}
        self.const = [self.intern(("const", 0)), self.intern(("const", 1))]

    def intern(self, node):
        found = self.index.get(node)
        if found is None:
            found = len(self.nodes)
            self.nodes.append(node)
            self.index[node] = found
        return found

    def leaf(self, key):
        return self.intern(("leaf", key))

    def gate(self, cell, pin, inputs):
        fixed = {}
        variables = []
        for name, signal in inputs.items():
            if signal == self.const[0]:
                fixed[name] = 0
            elif signal == self.const[1]:
                fixed[name] = 1
            elif signal not in variables:
                variables.append(signal)
        variables.sort()
        while True:
            count = len(variables)
            mask = (1 << (1 << count)) - 1
            patterns = [sum(1 << row for row in range(1 << count) if row >> bit & 1) for bit in range(count)]
            values = {}
            for name, signal in inputs.items():
                if name in fixed:
                    values[name] = mask if fixed[name] else 0
                else:
                    values[name] = patterns[variables.index(signal)]
            table = cell.evaluate(pin, values, mask)
            used = [signal for bit, signal in enumerate(variables)
                    if ((table >> (1 << bit)) ^ table) & ~patterns[bit] & mask]
            if used == variables:
                break
            for name, signal in inputs.items():
                if name not in fixed and signal not in used:
                    fixed[name] = 0
            variables = used
        if not variables:
            return self.const[table & 1]
        if len(variables) == 1 and table == 0b10:
            return variables[0]
        if len(variables) == 1 and table == 0b01:
            inner = self.nodes[variables[0]]
            if inner[0] == "gate" and inner[1] == 0b01 and len(inner[2]) == 1:
                return inner[2][0]
        return self.intern(("gate", table, tuple(variables)))

    def cone(self, roots):
        seen = set()
        order = []
        stack = [(root, False) for root in roots]
        while stack:
            node, done = stack.pop()
            if done:
                order.append(node)
                continue
            if node in seen:
                continue
            seen.add(node)
            stack.append((node, True))
            if self.nodes[node][0] == "gate":
                stack.extend((child, False) for child in self.nodes[node][2] if child not in seen)
        return order

    def simulate(self, roots, values):
        for node in self.cone(roots):
            if node in values:
                continue
            kind = self.nodes[node][0]
            if kind == "const":
                values[node] = SIMULATION_MASK if self.nodes[node][1] else 0
            elif kind == "leaf":
                seed = zlib.crc32(repr(self.nodes[node][1]).encode())
                values[node] = random.Random(seed).getrandbits(SIMULATION_BITS)
            else:
                _, table, children = self.nodes[node]
                inputs = [values[child] for child in children]
                result = 0
                for row in range(1 << len(inputs)):
                    if table >> row & 1:
                        term = SIMULATION_MASK
                        for bit, value in enumerate(inputs):
                            term &= value if row >> bit & 1 else ~value
                        result |= term
                values[node] = result & SIMULATION_MASK
        return values


def signatures(netlist, graph, ties):
    """Give every net of a netlist its signature"""
    signature = {}

    def leaf_of(net):
        driver = netlist.drivers.get(net)
        if net.startswith("$const"):
            return graph.const[int(net[-1])]
        if driver is None:
            return graph.leaf(("undriven", netlist.label, net))
        instance, pin = driver
        if instance == "":
            if pin in ties:
                return graph.const[ties[pin]]
            return graph.leaf(("port", pin))
        cell = netlist.cell(instance)
        if not cell.combinational():
            return graph.leaf(("cell", register_name(instance), pin))
        return None

    for start in list(netlist.drivers) + [net for _, pins in netlist.cells.values() for net in pins.values()]:
        if start in signature:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in signature:
                stack.pop()
                continue
            found = leaf_of(net)
            if found is not None:
                signature[net] = found
                stack.pop()
                continue
            instance, pin = netlist.drivers[net]
            master, pins = netlist.cells[instance]
            cell = netlist.library[master]
            inputs = {name: other for name, other in pins.items() if name != pin}
            missing = [other for other in inputs.values() if other not in signature]
            if missing:
                if len(stack) > 10 * len(netlist.cells):
                    fail(f"{netlist.path}: combinational loop through {instance}")
                stack.extend(missing)
                continue
            signature[net] = graph.gate(cell, pin, {name: signature[other] for name, other in inputs.items()})
            stack.pop()
    return signature


def endpoints(netlist, signature):
    """Return every register, clock gate and macro input, and every output port, with its signature"""
    found = {}
    for instance, (master, pins) in netlist.cells.items():
        cell = netlist.library[master]
        if cell.combinational() or not cell.output_pins():
            continue
        for pin, net in pins.items():
            if cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "input":
                found[("pin", register_name(instance), pin)] = signature[net]
    for port in netlist.outputs:
        found[("port", port)] = signature[netlist.net(port)]
    return found


def describe(key):
    return f"{key[1]}/{key[2]}" if key[0] == "pin" else f"port {key[1]}"


def registers(netlist):
    return {register_name(name): name for name, (master, _) in netlist.cells.items()
            if netlist.library[master].sequential}


# Proofs

def write_blif(graph, roots, leaves, name, path):
    """Write the cones of some signatures as a BLIF model with outputs in the order given"""
    # Pad the output numbers, because ABC's miter sorts the outputs by name
    lines = [f".model {name}", ".inputs " + " ".join(f"n{node}" for node in leaves),
             ".outputs " + " ".join(f"e{index:07d}" for index in range(len(roots)))]
    for node in graph.cone(roots):
        kind = graph.nodes[node][0]
        if kind == "const":
            lines += [f".names n{node}"] + (["1"] if graph.nodes[node][1] else [])
        elif kind == "gate":
            _, table, children = graph.nodes[node]
            lines.append(".names " + " ".join(f"n{child}" for child in children) + f" n{node}")
            for row in range(1 << len(children)):
                if table >> row & 1:
                    lines.append("".join(str(row >> bit & 1) for bit in range(len(children))) + " 1")
    for index, root in enumerate(roots):
        lines += [f".names n{root} e{index:07d}", "1 1"]
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def constant_outputs(path):
    """Return the outputs of a BLIF model that are constant 0"""
    outputs = []
    covers = {}
    current = None
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == ".outputs":
            outputs += words[1:]
        elif words[0] == ".names":
            current = words[-1]
            covers[current] = (words[1:-1], [])
        elif not words[0].startswith(".") and current:
            covers[current][1].append(line.strip())
    zero = set()
    for name in outputs:
        signal = name
        while True:
            inputs, rows = covers.get(signal, ([], ["?"]))
            if not inputs and all(row == "0" for row in rows):
                zero.add(name)
            if len(inputs) == 1 and rows == ["1 1"]:
                signal = inputs[0]
                continue
            break
    return [name in zero for name in outputs]


def prove(graph, pairs, work, timeout):
    """Prove each pair of signatures equal with ABC: True, False or None when undecided"""
    if not pairs:
        return []
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    nodes = graph.cone([node for pair in pairs for node in pair])
    leaves = [node for node in nodes if graph.nodes[node][0] == "leaf"]
    write_blif(graph, [gold for gold, _ in pairs], leaves, "gold", work / "gold.blif")
    write_blif(graph, [gate for _, gate in pairs], leaves, "gate", work / "gate.blif")

    # Sweep the miter for equal internal signals, then solve each output that is left
    if run_abc(f"miter -m {work}/gold.blif {work}/gate.blif; fraig -C 10000; write_blif {work}/miter.blif",
               work, timeout) is None:
        return [None] * len(pairs)
    verdicts = [True if zero else None for zero in constant_outputs(work / "miter.blif")]
    if len(verdicts) != len(pairs):
        fail(f"ABC wrote {len(verdicts)} miter outputs for {len(pairs)} pairs")
    left = [index for index, verdict in enumerate(verdicts) if verdict is None]
    log(f"{len(pairs) - len(left)} of {len(pairs)} proved by sweeping the miter, {len(left)} solved alone")
    script = "".join(f"read_blif {work}/miter.blif; cone -O {index}; strash; iprove; " for index in left)
    output = run_abc(script, work, timeout) if left else ""
    answers = [line for line in (output or "").splitlines()
               if re.match(r"(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", line.strip())]
    if len(answers) != len(left):
        log(f"ABC answered {len(answers)} of {len(left)} proofs (see {work}/abc.log)")
        return verdicts
    for index, answer in zip(left, answers):
        verdicts[index] = True if answer.startswith("UNSATISFIABLE") else False if answer.startswith("SATISFIABLE") else None
    return verdicts


def run_abc(script, work, timeout):
    try:
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log(f"ABC ran past {timeout} s, so its proofs are undecided")
        return None
    with open(Path(work) / "abc.log", "a") as channel:
        channel.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ABC stopped (see {work}/abc.log)")
    return result.stdout


def compare(gold, gate, graph, gold_signature, gate_signature, work, timeout, excluded=()):
    """Compare the endpoints of two netlists, matched by name"""
    gold_ends = endpoints(gold, gold_signature)
    gate_ends = endpoints(gate, gate_signature)
    result = {"only_gold": sorted(set(gold_ends) - set(gate_ends)),
              "only_gate": sorted(set(gate_ends) - set(gold_ends)),
              "structural": [], "proved": [], "different": [], "undecided": [], "excluded": []}
    candidates = []
    for key in sorted(set(gold_ends) & set(gate_ends)):
        if any(re.fullmatch(pattern, describe(key)) for pattern in excluded):
            result["excluded"].append(key)
        elif gold_ends[key] == gate_ends[key]:
            result["structural"].append(key)
        else:
            candidates.append(key)
    log(f"{len(result['structural'])} endpoints structurally equal, {len(candidates)} to check")

    # Refute by random simulation, then prove the rest
    values = {}
    roots = [node for key in candidates for node in (gold_ends[key], gate_ends[key])]
    graph.simulate(roots, values)
    to_prove = []
    for key in candidates:
        if values[gold_ends[key]] != values[gate_ends[key]]:
            result["different"].append(key)
        else:
            to_prove.append(key)
    log(f"{len(result['different'])} endpoints refuted by simulation, {len(to_prove)} sent to SAT")
    verdicts = prove(graph, [(gold_ends[key], gate_ends[key]) for key in to_prove], work, timeout)
    for key, verdict in zip(to_prove, verdicts):
        result["proved" if verdict else "different" if verdict is False else "undecided"].append(key)
    result["different"].sort()
    return result, gold_ends, gate_ends


def print_comparison(result, limit=60):
    for name in ("structural", "proved", "excluded", "different", "undecided", "only_gold", "only_gate"):
        log(f"{name}: {len(result[name])}")
    for name in ("different", "undecided", "only_gold", "only_gate"):
        for key in result[name][:limit]:
            log(f"  {name} {describe(key)}")
        if len(result[name]) > limit:
            log(f"  ... {len(result[name]) - limit} more")


# Patch

def database_name(name):
    """Return the database's name of a netlist instance, whose brackets are escaped there"""
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    def __init__(self, old, new, database, graph, signatures_of, prefix):
        self.old, self.new, self.database = old, new, database
        self.graph = graph
        self.signature = signatures_of
        self.prefix = prefix
        self.ties = [os.environ.get("TIE_LOW", "sg13g2_tielo L_LO").split(),
                     os.environ.get("TIE_HIGH", "sg13g2_tiehi L_HI").split()]
        self.cells = []
        self.added_registers = []
        self.reused = {}
        self.made = {}
        self.count = 0
        self.old_by_signature = defaultdict(list)
        for net, signal in signatures_of[old].items():
            self.old_by_signature[signal].append(net)

    def database_net(self, signal):
        """Find a database net that carries an old netlist's signal from the same driver"""
        choices = self.database_choices(signal)
        return choices[0] if choices else None

    def database_choices(self, signal):
        """List the database drivers of an old netlist's signal, the preferred first"""
        database = self.database
        choices = []
        for net in self.old_by_signature.get(signal, []):
            driver = self.old.drivers.get(net)
            if driver is None:
                continue
            instance, pin = driver
            if instance == "":
                # Take an input port's buffer, never the port net itself
                port_net = database.net(pin)
                for load, load_pin in database.loads.get(port_net, []):
                    cell = database.cell(load)
                    if cell.combinational() and len(database.cells[load][1]) == 2:
                        output = cell.output_pins()[0]
                        buffered = database.cells[load][1].get(output)
                        if self.signature[database].get(buffered) == signal:
                            choices.append((0, {"instance": database_name(load), "pin": output}))
                continue
            if instance not in database.cells or pin not in database.cells[instance][1]:
                continue
            database_signal = self.signature[database].get(database.cells[instance][1][pin])
            if database_signal != signal:
                continue
            buffer = self.old.cell(instance).combinational() and len(self.old.cells[instance][1]) == 2
            choices.append((1 if buffer else 0, {"instance": database_name(instance), "pin": pin}))
        return [choice[1] for choice in sorted(choices, key=lambda choice: (choice[0], choice[1]["instance"]))]

    def resolve(self, net):
        """Return the reference of a new netlist net: a database driver or a patch net"""
        signal = self.signature[self.new][net]
        if signal in self.made:
            return self.made[signal]
        if signal in self.graph.const:
            master, pin = self.ties[self.graph.const.index(signal)]
            reference = self.add_cell(master, {}, pin)
            self.made[signal] = reference
            return reference
        found = self.database_net(signal)
        if found:
            reference = {"driver": found}
            self.reused[signal] = found
            self.made[signal] = reference
            return reference
        driver = self.new.drivers.get(net)
        if driver is None or driver[0] == "" or not self.new.cell(driver[0]).combinational():
            fail(f"new netlist signal {net} reaches a leaf that the database lacks")
        instance, output = driver
        master, pins = self.new.cells[instance]
        inputs = {pin: other for pin, other in pins.items() if pin != output}
        if len(inputs) == 1 and signal == self.signature[self.new][next(iter(inputs.values()))]:
            reference = self.resolve(next(iter(inputs.values())))
        else:
            connections = {pin: self.resolve(other) for pin, other in inputs.items()}
            reference = self.add_cell(master, connections, output, source=instance)
        self.made[signal] = reference
        return reference

    def add_cell(self, master, connections, output, source=None):
        self.count += 1
        name = f"{self.prefix}{self.count}"
        net = f"{name}_net"
        entry = {"name": name, "master": master, "output": output, "net": net, "inputs": connections}
        if source:
            entry["copied_from"] = source
        self.cells.append(entry)
        return {"net": net}


def cmd_diff(args, library):
    graph = Graph()
    old = read(args.old, library, "old")
    new = read(args.new, library, "new")
    ties = parse_ties(args.tie)
    old_signature = signatures(old, graph, ties)
    new_signature = signatures(new, graph, ties)
    result, _, _ = compare(old, new, graph, old_signature, new_signature, args.work, args.timeout, args.exclude)
    report_registers(old, new)
    print_comparison(result)
    return result


def read(path, library, label):
    log(f"reading {path}")
    netlist = Netlist(path, library, label)
    log(f"{label}: {len(netlist.cells)} cells, {len(netlist.inputs)} input and {len(netlist.outputs)} output bits")
    return netlist


def parse_ties(items):
    ties = {}
    for item in items or []:
        port, value = item.split("=")
        ties[port] = int(value)
    return ties


def report_registers(old, new):
    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    log(f"registers: {len(old_registers)} in {old.label}, {len(new_registers)} in {new.label}, "
        f"{len(added)} added, {len(removed)} removed")
    for name in added:
        log(f"  added register {name}")
    for name in removed:
        log(f"  removed register {name}")
    return added, removed


def cmd_make(args, library):
    graph = Graph()
    old = read(args.old, library, "old")
    new = read(args.new, library, "new")
    database = read(args.database, library, "database")
    ties = parse_ties(args.tie)
    signature = {netlist: signatures(netlist, graph, ties) for netlist in (old, new, database)}

    # Find the changed endpoints
    log("comparing the old and new netlists")
    result, old_ends, new_ends = compare(old, new, graph, signature[old], signature[new],
                                         Path(args.work) / "diff", args.timeout, args.exclude)
    print_comparison(result)
    added, removed = report_registers(old, new)
    strays = [key for key in result["only_gate"] if key[0] != "pin" or key[1] not in added]
    if result["undecided"] or result["only_gold"] or strays or removed:
        fail("the netlists differ in more than endpoint functions and added registers, or a proof was undecided")

    # Check that the database holds the old netlist's function
    log("comparing the old netlist with the database")
    check, _, _ = compare(old, database, graph, signature[old], signature[database],
                          Path(args.work) / "database", args.timeout, args.exclude + args.database_exclude)
    print_comparison(check)
    if check["different"] or check["undecided"] or check["only_gold"]:
        fail("the database does not hold the old netlist's function")

    # Build the new cones, cut at signals that the database already has
    patch = Patch(old, new, database, graph, signature, args.prefix)
    changes = []
    database_registers = registers(database)
    new_registers = registers(new)

    # Add each new register with its output net first, since its own cone may read it. Its clock
    # comes from a leaf of the tree that clocks the registers beside it, chosen by the database
    # script, and scan is added there.
    for register in added:
        instance = new_registers[register]
        master, pins = new.cells[instance]
        cell = new.cell(instance)
        output = cell.output_pins()
        if output != ["Q"] or "CLK" not in pins:
            fail(f"added register {register} is not a flop with one output Q")
        qnet = pins["Q"]
        reference = {"net": register}
        patch.made[signature[new][qnet]] = reference
        siblings = sorted(database_name(database_registers[register_name(other)])
                          for other, other_pin in new.loads.get(pins["CLK"], [])
                          if other_pin == "CLK" and register_name(other) in database_registers)
        if not siblings:
            fail(f"no register of the database shares the clock of {register}")
        patch.added_registers.append({"name": database_name(instance), "register": register, "master": master,
                                      "output": "Q", "net": register, "inputs": {}, "clock": "CLK",
                                      "siblings": siblings})
    for entry in patch.added_registers:
        master, pins = new.cells[new_registers[entry["register"]]]
        for pin, net in pins.items():
            if pin in ("Q", "CLK"):
                continue
            # A reset or set is taken from a register of the database whose same pin carries that
            # signal, the nearest one, chosen by the database script
            peers = []
            if pin != "D":
                signal = signature[new][net]
                for instance, (master, peer_pins) in database.cells.items():
                    peer_net = peer_pins.get(pin)
                    if peer_net is not None and database.library[master].sequential \
                            and signature[database].get(peer_net) == signal:
                        peers.append(database_name(instance))
            if peers:
                entry["inputs"][pin] = {"peers": sorted(peers)}
            else:
                entry["inputs"][pin] = patch.resolve(net)
    for key in result["different"]:
        if key[0] == "pin" and key[1] in added:
            continue
        if key[0] != "pin":
            fail(f"{describe(key)} changed, and only cell pins can be patched")
        _, register, pin = key
        instance = database_registers.get(register, register)
        if instance not in database.cells:
            fail(f"{register} is not in the database")
        new_instance = new_registers.get(register, register)
        reference = patch.resolve(new.cells[new_instance][1][pin])
        changes.append({"register": register, "instance": database_name(instance), "pin": pin, "net": reference})
    masters = defaultdict(int)
    for cell in patch.cells:
        masters[cell["master"]] += 1
    log(f"{len(changes)} pins reconnected, {len(patch.cells)} cells added "
        f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}), "
        f"{len(patch.reused)} database signals reused")
    document = {
        "old": str(args.old), "new": str(args.new), "database": str(args.database),
        "prefix": args.prefix,
        "changed": [describe(key) for key in result["different"]],
        "cells": patch.cells,
        "registers": patch.added_registers,
        "reconnect": changes,
    }
    Path(args.out).write_text(json.dumps(document, indent=1) + "\n")
    log(f"wrote {args.out}")


def cmd_compare(args, library):
    graph = Graph()
    gold = read(args.gold, library, "gold")
    gate = read(args.gate, library, "gate")
    ties = parse_ties(args.tie)
    result, _, gate_ends = compare(gold, gate, graph, signatures(gold, graph, ties), signatures(gate, graph, ties),
                                   args.work, args.timeout, args.exclude)
    print_comparison(result)
    only_gate = [key for key in result["only_gate"] if not any(
        re.fullmatch(pattern, describe(key)) for pattern in args.gate_only)]
    held = [key for key in result["only_gate"] if key not in only_gate]
    log(f"{len(held)} endpoints only in the gate netlist left out by --gate-only")
    if args.held_at:
        port, value = args.held_at.split("=")
        wrong = [key for key in held if gate_ends[key] != graph.const[int(value)] and key[2] == port]
        log(f"{len(wrong)} of the left-out {port} pins are not held at {value}")
        only_gate += wrong
    if args.report:
        lines = [f"{name} {describe(key)}" for name in ("different", "undecided", "only_gold")
                 for key in result[name]] + [f"only_gate {describe(key)}" for key in only_gate]
        Path(args.report).write_text("\n".join(lines) + "\n")
    bad = len(result["different"]) + len(result["undecided"]) + len(result["only_gold"]) + len(only_gate)
    if args.expect_equal:
        log("PASS  equivalent" if bad == 0 else f"FAIL  {bad} endpoints differ or are unmatched")
        return 0 if bad == 0 else 1
    return 0


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--liberty", nargs="+", default=os.environ.get("SLOW_LIBS", "").split())
    common.add_argument("--timeout", type=int, default=600, help="seconds for the proofs")
    common.add_argument("--tie", nargs="*", default=[], help="input ports held at a value, as PORT=0")
    common.add_argument("--exclude", nargs="*", default=[], help="endpoints left out, as regular expressions")
    common.add_argument("--work", default="build/patch")
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    diff = commands.add_parser("diff", parents=[common], help="list the endpoints whose function changed")
    diff.add_argument("--old", required=True)
    diff.add_argument("--new", required=True)
    make = commands.add_parser("make", parents=[common], help="write a patch for a database")
    make.add_argument("--old", required=True)
    make.add_argument("--new", required=True)
    make.add_argument("--database", required=True, help="the database's netlist (write_verilog)")
    make.add_argument("--database-exclude", nargs="*", default=[])
    make.add_argument("--prefix", default="eco_patch_")
    make.add_argument("--out", required=True)
    check = commands.add_parser("compare", parents=[common], help="compare two netlists endpoint by endpoint")
    check.add_argument("--gold", required=True)
    check.add_argument("--gate", required=True)
    check.add_argument("--gate-only", nargs="*", default=[], help="gate endpoints that gold may lack")
    check.add_argument("--held-at", help="check that left-out pins of this name are constant, as SCE=0")
    check.add_argument("--report")
    check.add_argument("--expect-equal", action="store_true")
    args = parser.parse_args()
    if not args.liberty:
        fail("no Liberty files (set SLOW_LIBS or give --liberty)")
    library = read_liberty(args.liberty)
    Path(args.work).mkdir(parents=True, exist_ok=True)
    if args.command == "diff":
        cmd_diff(args, library)
    elif args.command == "make":
        cmd_make(args, library)
    else:
        sys.exit(cmd_compare(args, library))


if __name__ == "__main__":
    main()
