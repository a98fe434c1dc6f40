#!/usr/bin/env python3
"""Wrapper around a block's timing model"""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;")


def read_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                ports.append(match.groups())
            elif ports and line.strip():
                break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist whose port declarations the wrapper copies")
    parser.add_argument("--cell", required=True, help="module in the netlist, and cell of the timing model")
    parser.add_argument("--name", required=True, help="name of the wrapper module")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the ports
    ports = read_ports(options.netlist, options.cell)
    ports = [port for port in ports if port[0] != "inout"]
    if not ports:
        sys.exit(f"model wrapper: no ports of module {options.cell} in {options.netlist}")

    # Write the wrapper, one port for each of the cell's
    lines = [f"module {options.name} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {options.cell} u_model (\n{connections}\n  );", "endmodule", ""]
    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"model wrapper: {options.name} around {options.cell}, {len(ports)} ports")


if __name__ == "__main__":
    main()
