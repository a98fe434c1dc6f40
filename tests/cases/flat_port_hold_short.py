#!/usr/bin/env python3
"""Functional constraints with one input's hold budget cut"""

import argparse

from case_copy import write_copy


def port_hold(path, port):
    # The port's hold slack in a session's port list of the flat timing check
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == port:
            try:
                return float(fields[2])
            except (IndexError, ValueError):
                raise SystemExit(f"{path} gives {port} no hold slack: {line.rstrip()}") from None
    raise SystemExit(f"{path} does not list {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="particle_data[23]")
    parser.add_argument("--ports", required=True, help="port list of a passing session of the check")
    parser.add_argument("--to", type=float, default=1.0, help="hold slack in ps that the port is left with")
    options = parser.parse_args()

    # Copy the constraints and give the port an earlier least arrival
    hold = port_hold(options.ports, options.port)
    cut = hold - options.to
    if cut <= 0:
        raise SystemExit(f"{options.port} has {hold:.2f} ps of hold, not more than {options.to:g} ps")
    text = open(options.source).read()
    if "set core_outside [at_mean_arrival core_clk]" not in text:
        raise SystemExit(f"{options.source} sets no core_outside budget reference")
    text += (f"\n# Bad case: {options.port} arrives {cut:.2f} ps earlier at hold\n"
             f"set_input_delay {{*}}$core_outside -min {-cut:.2f} [get_ports {{{options.port}}}]\n")
    write_copy(text, options.target)
    print(f"flat_port_hold_short: {options.port} from {hold:.2f} to {options.to:g} ps of hold, "
          f"least input delay -{cut:.2f} ps in {options.target}")


if __name__ == "__main__":
    main()
