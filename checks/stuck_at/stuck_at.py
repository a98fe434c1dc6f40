#!/usr/bin/env python3
"""Stuck-at faults of register cones under full scan"""

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import subprocess
import sys

PREFIX = "check-stuck-at:"


class CheckError(Exception):
    pass


def say(text):
    print(f"{PREFIX} {text}", flush=True)


# Liberty

LIBERTY_ITEM = re.compile(
    r'^\s*(?:(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*"?([^")]*)"?\s*\)'
    r'|(direction|function|clocked_on|clock_gating_integrated_cell|clock)\s*:\s*"?([^";]*)"?\s*;)',
    re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clocks = set()
        self.buses = set()


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, key, value = match.groups()
            if group == "cell":
                cell = Cell(argument) if argument in wanted and argument not in cells else None
                if cell:
                    cells[argument] = cell
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument
                if group == "bus":
                    cell.buses.add(pin)
            elif group == "bundle":
                raise CheckError(f"cell {cell.name} has a bundle, which the check does not read")
            elif group in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif key == "clock_gating_integrated_cell":
                cell.sequential = True
            elif key == "clocked_on":
                cell.clocks.update(re.findall(r"[A-Za-z_]\w*", value))
            elif pin is None:
                continue
            elif key == "direction":
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
                elif value == "internal" and cell.sequential:
                    pin = None
                else:
                    raise CheckError(f"pin {cell.name}/{pin} is {value}, which the check does not read")
            elif key == "clock" and value == "true":
                cell.clocks.add(pin)
            elif key == "function":
                cell.outputs[pin] = value
    return cells


# Liberty functions, as SMT-LIB terms

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def parse_function(text, pins):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            term = f"(not {primary()})"
        elif token == "(":
            term = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token == "0":
            term = "false"
        elif token == "1":
            term = "true"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in pins:
                raise CheckError(f"function {text!r} names {token}, which is no input")
            term = pins[token]
        else:
            raise CheckError(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = either()
    if index != len(tokens):
        raise CheckError(f"cannot read the function {text!r}")
    return term


# Netlist

NET_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|1'b[01])"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def expand_declaration(kind, body, ports, buses):
    match = re.fullmatch(r"(?:wire|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", body, re.S)
    if not match:
        raise CheckError(f"cannot read the declaration '{kind} {body}'")
    high, low, names = match.groups()
    for name in [item.strip() for item in names.split(",") if item.strip()]:
        name = net_key(name)
        if high is None:
            bits = [name]
        else:
            step = 1 if int(low) <= int(high) else -1
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        if high is not None:
            buses[name] = bits
        for bit in bits:
            if kind in ("input", "output"):
                ports[bit] = kind
            elif kind == "inout":
                raise CheckError(f"port {bit} is inout, which the check does not read")


def connected_nets(text, buses):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        parts = text[1:-1].split(",")
    else:
        parts = [text]
    bits = []
    for part in parts:
        part = part.strip()
        constant = re.fullmatch(r"(\d+)'b([01]+)", part)
        sliced = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", part)
        if constant:
            bits += [f"1'b{digit}" for digit in constant.group(2).rjust(int(constant.group(1)), "0")]
        elif sliced:
            name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        elif re.fullmatch(NET_NAME, part):
            name = net_key(part)
            bits += list(reversed(buses[name])) if name in buses else [name]
        else:
            return None
    return bits


def read_netlist(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise CheckError(f"{path} holds no module")
    chosen = [module for module in modules if top is None or net_key(module[0]) == top]
    if len(chosen) != 1:
        raise CheckError(f"{path} holds no single module {top or ''}".rstrip())
    name, _, body = chosen[0]
    ports = {}
    buses = {}
    instances = []
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            expand_declaration(keyword, statement[len(keyword):].strip(), ports, buses)
            continue
        if keyword == "assign":
            match = re.fullmatch(rf"assign\s+({NET_NAME})\s*=\s*({NET_NAME})", statement)
            if not match:
                raise CheckError(f"cannot read '{statement[:80]}'")
            aliases.append((net_key(match.group(1)), net_key(match.group(2))))
            continue
        match = re.fullmatch(r"(\\\S+|\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"cannot read '{statement[:80]}'")
        cell, instance, connections = match.groups()
        pins = {}
        for connection in re.split(r",(?![^(]*\))", connections):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
            if not pin_match:
                raise CheckError(f"cannot read the connection '{connection}' of {instance}")
            bits = connected_nets(pin_match.group(2), buses)
            if bits is None:
                raise CheckError(f"cannot read the connection '{connection[:80]}' of {instance}")
            if bits:
                pins[pin_match.group(1)] = bits
        instances.append((cell, net_key(instance), pins))
    return net_key(name), ports, instances, aliases


# Circuit with every sequential cell and every cell without a function cut

class Circuit:
    def __init__(self, ports, instances, aliases, cells):
        self.index = {}
        self.names = []
        self.driver = {}
        self.gates = []
        self.free = set()
        self.observed = []
        self.loads = {}
        self.registers = {}

        def net(name):
            if name not in self.index:
                self.index[name] = len(self.names)
                self.names.append(name)
            return self.index[name]

        for name, direction in ports.items():
            if direction == "input":
                self.free.add(net(name))
                self.driver[net(name)] = ("port", name)
        for constant in ("1'b0", "1'b1"):
            self.driver[net(constant)] = ("constant", constant)
        for target, source in aliases:
            gate = len(self.gates)
            self.gates.append(("assign", f"assign {target}", {"A": net(source)}, {net(target): "A"}))
            self.set_driver(net(target), ("gate", gate))
            self.loads.setdefault(net(source), []).append((gate, "A"))
        for cell_name, instance, pins in instances:
            cell = cells.get(cell_name)
            if cell is None and not pins:
                continue
            if cell is None:
                raise CheckError(f"{instance} is a {cell_name}, which no Liberty file given holds")
            for pin in pins:
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f"{instance} connects {pin}, which {cell_name} lacks")
            cut = cell.sequential or any(function is None for function in cell.outputs.values())
            if cut:
                for pin, names in pins.items():
                    for bit, name in enumerate(names):
                        label = f"{instance}/{pin}" + (f"[{len(names) - 1 - bit}]" if len(names) > 1 else "")
                        if pin in cell.outputs:
                            if not name.startswith("1'b"):
                                self.set_driver(net(name), ("cut", label))
                                self.free.add(net(name))
                        elif pin not in cell.clocks:
                            self.observed.append((label, net(name), instance, pin))
                if cell.sequential:
                    self.registers[instance] = [net(name) for pin, names in pins.items()
                                                if pin in cell.inputs and pin not in cell.clocks for name in names]
                continue
            for pin, names in pins.items():
                if len(names) != 1:
                    raise CheckError(f"{instance} connects {len(names)} nets to {pin}")
            inputs = {}
            for pin in cell.inputs:
                if pin not in pins:
                    raise CheckError(f"{instance} leaves its input {pin} open")
                inputs[pin] = net(pins[pin][0])
            gate = len(self.gates)
            outputs = {}
            for pin, function in cell.outputs.items():
                if pin in pins:
                    outputs[net(pins[pin][0])] = pin
                    self.set_driver(net(pins[pin][0]), ("gate", gate))
            self.gates.append((cell_name, instance, inputs, outputs))
            for pin, source in inputs.items():
                self.loads.setdefault(source, []).append((gate, pin))
        for name, direction in ports.items():
            if direction == "output":
                self.observed.append((f"port {name}", net(name), None, None))
        watched = {item[1] for item in self.observed}
        for number, name in enumerate(self.names):
            if number not in self.driver and (number in self.loads or number in watched):
                raise CheckError(f"net {name} has no driver")
        self.cells = cells
        self.order = self.topological()

    def set_driver(self, number, driver):
        if number in self.driver:
            raise CheckError(f"net {self.names[number]} has two drivers")
        self.driver[number] = driver

    def topological(self):
        order = []
        state = {}
        for start in range(len(self.gates)):
            stack = [(start, False)]
            while stack:
                gate, done = stack.pop()
                if done:
                    state[gate] = 2
                    order.append(gate)
                    continue
                if state.get(gate) == 2:
                    continue
                if state.get(gate) == 1:
                    raise CheckError(f"combinational loop through {self.gates[gate][1]}")
                state[gate] = 1
                stack.append((gate, True))
                for source in self.gates[gate][2].values():
                    kind = self.driver.get(source, (None,))
                    if kind[0] == "gate" and state.get(kind[1]) != 2:
                        if state.get(kind[1]) == 1:
                            raise CheckError(f"combinational loop through {self.gates[gate][1]}")
                        stack.append((kind[1], False))
        return order

    def term(self, gate, output, value_of, forced=None):
        cell_name, _, inputs, outputs = self.gates[gate]
        pins = {pin: value_of(source) for pin, source in inputs.items()}
        if forced:
            pins[forced[0]] = forced[1]
        if cell_name == "assign":
            return pins["A"]
        return parse_function(self.cells[cell_name].outputs[outputs[output]], pins)

    def cone(self, starts):
        nets = set()
        stack = list(starts)
        while stack:
            number = stack.pop()
            if number in nets:
                continue
            nets.add(number)
            driver = self.driver[number]
            if driver[0] == "gate":
                stack.extend(self.gates[driver[1]][2].values())
        return nets


def good(number):
    return f"g{number}"


def bad(number):
    return f"f{number}"


def constant(name):
    return "true" if name == "1'b1" else "false"


# Faults of the cones and their SAT queries

def faults_of(circuit, cone, targets):
    gates = {circuit.driver[number][1] for number in cone if circuit.driver[number][0] == "gate"}
    faults = []
    for number in sorted(cone, key=lambda item: circuit.names[item]):
        if circuit.driver[number][0] == "constant":
            continue
        loads = [(gate, pin) for gate, pin in circuit.loads.get(number, []) if gate in gates]
        observers = [item for item in circuit.observed if item[1] == number and item[2] in targets]
        for value in (0, 1):
            faults.append(("net", number, None, value))
        if len(loads) + len(observers) > 1:
            for gate, pin in loads:
                for value in (0, 1):
                    faults.append(("pin", number, (gate, pin), value))
            for label, _, _, _ in observers:
                for value in (0, 1):
                    faults.append(("observed", number, label, value))
    return faults


def describe(circuit, fault):
    kind, number, where, value = fault
    name = circuit.names[number]
    if kind == "net":
        return f"net {name} stuck at {value}"
    if kind == "pin":
        gate, pin = where
        return f"pin {circuit.gates[gate][1]}/{pin} of {circuit.gates[gate][0]} ({name}) stuck at {value}"
    return f"pin {where} ({name}) stuck at {value}"


def query(circuit, fault):
    kind, number, where, value = fault
    literal = "true" if value else "false"
    lines = ["(push 1)"]
    changed = set()
    forced_gate = None
    if kind == "net":
        changed.add(number)
        lines.append(f"(define-fun {bad(number)} () Bool {literal})")
    elif kind == "pin":
        forced_gate = where
    value_of = lambda source: bad(source) if source in changed else good(source)
    for gate in circuit.order:
        _, _, inputs, outputs = circuit.gates[gate]
        forced = (where[1], literal) if forced_gate and forced_gate[0] == gate else None
        if not forced and not any(source in changed for source in inputs.values()):
            continue
        for output in outputs:
            lines.append(f"(define-fun {bad(output)} () Bool {circuit.term(gate, output, value_of, forced)})")
        changed.update(outputs)
    differences = []
    for label, source, _, _ in circuit.observed:
        if kind == "observed" and label == where:
            differences.append(f"(xor {good(source)} {literal})")
        elif source in changed:
            differences.append(f"(xor {good(source)} {bad(source)})")
    if not differences:
        lines.append("(assert false)")
    else:
        lines.append(f"(assert (or false {' '.join(differences)}))")
    lines += ["(check-sat)", "(pop 1)"]
    return lines


def solve(circuit, faults, work, solver, limit):
    lines = ["(set-logic QF_UF)"]
    for number in sorted(circuit.free):
        lines.append(f"(declare-const {good(number)} Bool)")
    for number, name in enumerate(circuit.names):
        if circuit.driver.get(number, (None,))[0] == "constant":
            lines.append(f"(define-fun {good(number)} () Bool {constant(name)})")
    for gate in circuit.order:
        for output in circuit.gates[gate][3]:
            lines.append(f"(define-fun {good(output)} () Bool {circuit.term(gate, output, good)})")
    for fault in faults:
        lines += query(circuit, fault)
    with open(work, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run([solver, "-smt2", work], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the solver did not finish in {limit} s")
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(faults) or any(a not in ("sat", "unsat") for a in answers):
        detail = (result.stdout + result.stderr).strip().splitlines()[:3]
        raise CheckError(f"the solver gave {len(answers)} answers for {len(faults)} faults: {' / '.join(detail)}")
    return answers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--register", action="append", required=True,
                        help="register whose D cone is checked, by its RTL name (* and ? match any text)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="file for the solver's queries")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--limit", type=int, default=60, help="seconds for the solver")
    arguments = parser.parse_args()

    try:
        if not shutil.which(arguments.solver):
            raise CheckError(f"the solver {arguments.solver} is not installed")
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"{arguments.netlist} is missing")
        top, ports, instances, aliases = read_netlist(arguments.netlist, arguments.top)
        wanted = {cell for cell, _, _ in instances}
        cells = read_liberty(arguments.liberty, wanted)
        circuit = Circuit(ports, instances, aliases, cells)
        say(f"{top}: {len(circuit.gates)} gates, {len(circuit.registers)} registers cut, "
            f"{len(circuit.observed)} points observed")

        # Collect the cones of the registers named
        starts = set()
        targets = set()
        for pattern in arguments.register:
            wild = any(character in pattern for character in "*?")
            matched = [instance for instance in circuit.registers
                       if (fnmatch.fnmatchcase if wild else str.__eq__)(instance.split("$")[0], pattern)]
            if not matched:
                raise CheckError(f"no register {pattern} in {top}")
            for instance in sorted(matched):
                cone = circuit.cone(circuit.registers[instance])
                gates = {circuit.driver[n][1] for n in cone if circuit.driver[n][0] == "gate"}
                say(f"{top}: cone of {instance}: {len(gates)} gates, {len(cone)} nets")
                starts.update(circuit.registers[instance])
                targets.add(instance)
        cone = circuit.cone(starts)
        faults = faults_of(circuit, cone, targets)
        say(f"{top}: {len(faults)} faults on {len(cone)} nets and their branches")

        answers = solve(circuit, faults, arguments.work, arguments.solver, arguments.limit)
    except (CheckError, OSError) as error:
        say(f"FAIL, {error}")
        return 1

    untestable = [fault for fault, answer in zip(faults, answers) if answer == "unsat"]
    for fault in untestable:
        say(f"{top}: {describe(circuit, fault)} is untestable")
    if untestable:
        say(f"FAIL, {len(untestable)} of {len(faults)} faults in {top} untestable by full scan")
        return 1
    say(f"PASS, {len(faults)} faults in {top}, each testable by full scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
