import argparse
import random
import re

# nominal delays in ns of the generic gates, varied per instance
NOMINAL = {
    "BUF": 0.03,
    "NOT": 0.03,
    "NAND": 0.04,
    "NOR": 0.04,
    "AOI3": 0.05,
    "OAI3": 0.05,
    "AOI4": 0.05,
    "OAI4": 0.05,
    "AND": 0.06,
    "OR": 0.06,
    "ANDNOT": 0.06,
    "ORNOT": 0.06,
    "MUX": 0.07,
    "NMUX": 0.07,
    "XOR": 0.08,
    "XNOR": 0.08,
}
SPREAD = 0.3

INSTANCE = re.compile(r"^(\s*)\\\$_([A-Z0-9]+)_\s+(\S+) \($")


def write_cell_models(source, target):
    lines = ["`timescale 1ns/1ps"]
    delayed = 0
    with open(source) as text:
        for line in text.read().splitlines():
            if line.startswith("assign Y = "):
                lines.append("parameter real DELAY = 0.05;")
                line = "assign #(DELAY) " + line[len("assign "):]
                delayed += 1
            lines.append(line)
    if delayed == 0:
        raise SystemExit(f"no combinational cells in {source}")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_netlist(source, target, generator):
    lines = ["`timescale 1ns/1ps"]
    delayed = 0
    with open(source) as text:
        for line in text.read().splitlines():
            match = INSTANCE.match(line)
            if match and match.group(2) in NOMINAL:
                indent, kind, name = match.groups()
                delay = NOMINAL[kind] * (1.0 - SPREAD + 2.0 * SPREAD * generator.random())
                line = f"{indent}\\$_{kind}_ #(.DELAY({delay:.3f})) {name} ("
                delayed += 1
            lines.append(line)
    if delayed == 0:
        raise SystemExit(f"no generic gates in {source}")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Yosys generic-gate netlists with a fixed delay on every gate")
    parser.add_argument("--cells", nargs=2, metavar=("SIMCELLS", "OUTPUT"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("NETLIST", "OUTPUT"))
    arguments = parser.parse_args()
    if arguments.cells:
        write_cell_models(*arguments.cells)
    generator = random.Random(arguments.seed)
    for source, target in arguments.netlist:
        write_netlist(source, target, generator)


if __name__ == "__main__":
    main()
