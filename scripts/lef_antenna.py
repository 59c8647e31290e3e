"""Write antenna areas into the pins of a block's abstract LEF.

write_abstract_lef gives a block's pins no antenna values, so a router
or antenna check at the level above sees no gate behind an input pin and
no diffusion behind an output. This script takes the table of
scripts/pin_antenna.py (gate and diffusion area behind each signal pin,
from the final database) and writes ANTENNADIFFAREA and ANTENNAGATEAREA
into each PIN, ahead of its first PORT. Partial metal areas inside the
block are not written.

It stops, writing nothing, when a signal pin of the LEF has no line in
the table or a table line has no pin, when directions differ, when a pin
already carries antenna values, and on any table line or PIN block that
it cannot read.
"""

import argparse
import re
import sys


def read_table(path):
    table = {}
    with open(path) as table_file:
        for number, line in enumerate(table_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ("INPUT", "OUTPUT", "INOUT"):
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            try:
                gate, diff, count = float(fields[2]), float(fields[3]), int(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line}'") from None
            if gate < 0 or diff < 0 or count < 0:
                raise ValueError(f"{path}:{number}: negative figure in '{line}'")
            if fields[0] in table:
                raise ValueError(f"{path}:{number}: pin {fields[0]} listed twice")
            table[fields[0]] = (fields[1], gate, diff)
    if not table:
        raise ValueError(f"{path}: no pins")
    return table


PIN = re.compile(r"^(\s*)PIN\s+(\S+)\s*$")


def add_antenna(lines, table):
    """Return the LEF lines with antenna areas written into each signal pin."""
    out = []
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if not match:
            if re.match(r"^\s*PIN\b", line):
                raise ValueError(f"line {index + 1}: cannot read '{line.rstrip()}'")
            out.append(line)
            index += 1
            continue
        indent, name = match.groups()
        end = None
        for later in range(index + 1, len(lines)):
            if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[later]):
                end = later
                break
            if PIN.match(lines[later]):
                break
        if end is None:
            raise ValueError(f"line {index + 1}: pin {name} has no END")
        body = lines[index + 1:end]
        text = "".join(body)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", text, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", text, re.M)
        if direction is None:
            raise ValueError(f"line {index + 1}: pin {name} has no DIRECTION")
        if use is not None and use.group(1) in ("POWER", "GROUND"):
            if name in table:
                raise ValueError(f"pin {name} is a supply pin and has a table line")
            out.extend(lines[index:end + 1])
            index = end + 1
            continue
        if re.search(r"^\s*ANTENNA", text, re.M):
            raise ValueError(f"pin {name} already has antenna values")
        if name not in table:
            raise ValueError(f"pin {name} has no line in the table")
        want, gate, diff = table[name]
        if want != direction.group(1):
            raise ValueError(f"pin {name}: DIRECTION {direction.group(1)} in the LEF, {want} in the table")
        port = next((i for i, body_line in enumerate(body) if re.match(r"^\s*PORT\s*$", body_line)), None)
        if port is None:
            raise ValueError(f"pin {name} has no PORT")
        inner = indent + "  "
        added = []
        if diff > 0:
            added.append(f"{inner}ANTENNADIFFAREA {diff:.4f} ;\n")
        if gate > 0:
            added.append(f"{inner}ANTENNAMODEL OXIDE1 ;\n{inner}ANTENNAGATEAREA {gate:.4f} ;\n")
        out.append(line)
        out.extend(body[:port] + added + body[port:])
        out.append(lines[end])
        seen.add(name)
        index = end + 1
    missing = sorted(set(table) - seen)
    if missing:
        raise ValueError(f"{len(missing)} table pins not in the LEF: {' '.join(missing[:10])}")
    return out, len(seen)


def main():
    parser = argparse.ArgumentParser(description="Write antenna areas into the pins of a block's abstract LEF.")
    parser.add_argument("--lef", required=True, help="abstract LEF from write_abstract_lef")
    parser.add_argument("--table", required=True, help="table of scripts/pin_antenna.py")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        table = read_table(args.table)
        with open(args.lef) as lef:
            lines = lef.readlines()
        out, pins = add_antenna(lines, table)
    except (OSError, ValueError) as error:
        print(f"lef_antenna: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as output:
        output.writelines(out)
    print(f"{args.output}: antenna areas in {pins} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
