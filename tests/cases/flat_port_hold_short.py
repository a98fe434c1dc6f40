#!/usr/bin/env python3
"""Functional constraints with one input's hold budget cut"""

import argparse

from case_copy import write_copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="particle_data[23]")
    parser.add_argument("--by", type=float, default=1.5, help="ps taken off the port's least input delay")
    options = parser.parse_args()

    # Copy the constraints and give the port an earlier least arrival
    text = open(options.source).read()
    if "set core_outside [at_mean_arrival core_clk]" not in text:
        raise SystemExit(f"{options.source} sets no core_outside budget reference")
    text += (f"\n# Bad case: {options.port} arrives {options.by:g} ps earlier at hold\n"
             f"set_input_delay {{*}}$core_outside -min {-options.by:g} [get_ports {{{options.port}}}]\n")
    write_copy(text, options.target)
    print(f"flat_port_hold_short: {options.port} least input delay -{options.by:g} ps in {options.target}")


if __name__ == "__main__":
    main()
