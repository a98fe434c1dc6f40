#!/usr/bin/env python3
# Scan chain trace through a netlist

import argparse
import re
import sys
from collections import deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]|\S")
REPORT_LINE = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class TraceError(Exception):
    pass


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression):
        """Net bits of an expression, most significant first"""
        kind = expression[0]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if kind == "const":
            return [None] * expression[1]
        if kind == "select":
            _, name, high, low = expression
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        name = expression[1]
        if name in self.ranges:
            return self.bits(("select", name, *self.ranges[name]))
        return [name]

    def port_bits(self, name):
        return self.bits(("name", name))


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"{self.path}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() == "module":
                found.append(self.module())
        return found

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise TraceError(f"{self.path}: expected a number, found {token}")
        return int(token)

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if token == ")":
            return ("concat", [])
        token = self.take()
        if "'" in token:
            width = token.split("'")[0]
            return ("const", int(width) if width else 32)
        if token.isdigit():
            return ("const", 32)
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            return ("select", token, high, low)
        return ("name", token)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.skip_group("(", ")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                span = None
                if self.peek() == "[":
                    self.take()
                    high = self.number()
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    span = (high, low)
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            else:
                cell = token
                if self.peek() == "#":
                    self.take()
                    self.skip_group("(", ")")
                instance = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, pins))


class Tracer:
    def __init__(self, modules):
        self.modules = {module.name: module for module in modules}
        self.chains = {}

    def scan_width(self, name):
        module = self.modules[name]
        return len(module.port_bits("scan_in"))

    def chains_of(self, name):
        """(flops, inverted, blocks) of every chain of a module, by port index"""
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        arcs = {}

        def arc(source, target, flops, inversions, label):
            if source is not None and target is not None:
                arcs.setdefault(source, []).append((target, flops, inversions, label))

        for target, source in module.assigns:
            for source_bit, target_bit in zip(module.bits(source), module.bits(target)):
                arc(source_bit, target_bit, 0, 0, None)

        for cell, instance, pins in module.instances:
            def pin_bit(pin):
                bits = module.bits(pins[pin]) if pin in pins else []
                return bits[0] if len(bits) == 1 else None

            # Buffers and the delay cells (HB) that hold repair and the ECO put in
            if cell.startswith("BUF") or cell.startswith("HB"):
                arc(pin_bit("A"), pin_bit("Y"), 0, 0, None)
            elif cell.startswith("INV"):
                arc(pin_bit("A"), pin_bit("Y"), 0, 1, None)
            elif cell.startswith("SDFH"):
                arc(pin_bit("SI"), pin_bit("QN"), 1, 1, None)
            elif cell in self.modules and "scan_in" in pins and "scan_out" in pins:
                inner = self.chains_of(cell)
                inputs = module.bits(pins["scan_in"])
                outputs = module.bits(pins["scan_out"])
                ports = self.modules[cell].port_bits("scan_in")
                if len(inputs) != len(ports) or len(outputs) != len(ports):
                    raise TraceError(f"{name}: {instance} has scan ports of another width")
                for position, port in enumerate(ports):
                    index = bit_index(port)
                    flops, inverted, _ = inner[index]
                    arc(inputs[position], outputs[position], flops, inverted, (instance, index))

        inputs = module.port_bits("scan_in")
        outputs = module.port_bits("scan_out")
        result = {}
        for start, end in zip(inputs, outputs):
            result[bit_index(start)] = self.trace(name, arcs, start, end)
        self.chains[name] = result
        return result

    def trace(self, name, arcs, start, end):
        """Walk from a scan input to its scan output through buffers, inverters and scan flops"""
        parent = {start: None}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            if net == end:
                break
            for target, flops, inversions, label in arcs.get(net, []):
                if target not in parent:
                    parent[target] = (net, flops, inversions, label)
                    queue.append(target)
        if end not in parent:
            raise TraceError(f"{name}: no scan path from {start} to {end}")
        flops = 0
        inversions = 0
        blocks = []
        net = end
        while parent[net] is not None:
            net, step_flops, step_inversions, label = parent[net]
            flops += step_flops
            inversions += step_inversions
            if label is not None:
                blocks.append(label)
        return flops, inversions % 2, list(reversed(blocks))


def read_report(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise TraceError(f"{path}:{number}: unparsed line: {line}")
        index = int(match.group(1))
        if index in chains:
            raise TraceError(f"{path}:{number}: chain {index} listed twice")
        chains[index] = (match.group(2), int(match.group(3)))
    if not chains:
        raise TraceError(f"{path}: no chain listed")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", required=True, help="chain report of the top module")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=REPORT=CHAINS: a hardened block, its chain report and its chains an instance")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    try:
        # Read the netlists and the chain reports
        modules = []
        for path in args.netlist:
            print(f"trace: reading {path}", flush=True)
            modules.extend(Parser(open(path).read(), path).modules())
        tracer = Tracer(modules)
        if args.top not in tracer.modules:
            raise TraceError(f"module {args.top} is in no netlist")
        report = read_report(args.report)
        blocks = {}
        for text in args.block:
            module, path, count = text.split("=")
            blocks[module] = (read_report(path), int(count))

        # Trace every chain of the top module
        print(f"trace: following the chains of {args.top}", flush=True)
        chains = tracer.chains_of(args.top)
        width = tracer.scan_width(args.top)

        rows = []
        failures = 0
        for index in range(width):
            flops, inverted, path = chains[index]
            if index in report:
                clock, expected = report[index]
                source = "report"
                if path:
                    source = "report, but the path enters a block"
                    expected = -1
            elif len(path) == 1:
                (instance, inner), = path
                cell = next(cell for cell, name, _ in tracer.modules[args.top].instances if name == instance)
                if cell not in blocks:
                    raise TraceError(f"chain {index} runs through {instance}, whose module has no report")
                block_report, count = blocks[cell]
                clock, expected = block_report.get(inner, ("?", -1))
                number = re.search(r"(\d+)$", instance)
                source = f"{instance} chain {inner}"
                if number is None or int(number.group(1)) * count + inner != index:
                    source += ", not at its index"
                    expected = -1
            else:
                clock, expected, source = "?", -1, "no report names it"
            verdict = "ok" if flops == expected else "bad"
            failures += verdict != "ok"
            rows.append((index, clock, expected, flops, inverted, source, verdict))
            if verdict != "ok":
                print(f"trace: chain {index} clock {clock} report {expected} netlist {flops} ({source})",
                      flush=True)
        missing = sorted(set(report) - set(range(width)))
        if missing:
            raise TraceError(f"the report lists chains {missing} beyond the scan ports")
    except (TraceError, OSError, ValueError, KeyError) as error:
        print(f"trace: error: {error}")
        print("trace: FAIL")
        return 1

    # Write the table and the testbench's expectations
    with open(args.tsv, "w") as out:
        out.write("chain\tclock\treport_flops\tnetlist_flops\tinverted\tsource\tverdict\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    with open(args.include, "w") as out:
        out.write("// Generated by checks/scan_shift/trace_chains.py\n")
        out.write(f"localparam int CHAIN_LENGTH [{width}] = '{{{', '.join(str(row[3]) for row in rows)}}};\n")
        out.write(f"localparam int CHAIN_REPORTED [{width}] = '{{{', '.join(str(row[2]) for row in rows)}}};\n")
        out.write(f"localparam bit CHAIN_INVERTED [{width}] = '{{{', '.join(str(row[4]) for row in rows)}}};\n")
    inverting = sum(row[4] for row in rows)
    print(f"trace: {width} chains, {inverting} inverting, {failures} differ from the report")
    print(f"trace: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
