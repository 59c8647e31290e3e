"""Wiring of the nets that a scratch route changed, for splicing back.

Reads the DEF that went into a scratch detailed route and the DEF that it
wrote, and writes, for every regular net whose routing differs, the
routing as a list of wire-encoder steps that flow/eco_scratch_splice.tcl
reads:

    via NAME                       a block via of the routed DEF that the
    viarect LAYER X1 Y1 X2 Y2      input DEF did not define, with its boxes
    net NAME
    path LAYER WIRETYPE            a new path
    point X Y [EXT]
    techvia NAME | blockvia NAME
    rect DX1 DY1 DX2 DY2           a patch about the last point
    end

A clock net whose routing differs, a net routed before but not after, a
net with two or more pins left without routing, and any routing statement
that this reader does not know stop it with exit status 1.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--before", required=True, help="DEF given to the scratch route")
parser.add_argument("--after", required=True, help="DEF written by the scratch route")
parser.add_argument("--splice", required=True, help="steps to write")
args = parser.parse_args()


def fail(message):
    sys.exit(f"def_splice: {message}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


def statements(body):
    # one statement per '- NAME ... ;', with the ';' ending it outside
    # parentheses
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    nets = {}
    for item in statements(section(text, "NETS", path)):
        if not item.startswith("- "):
            fail(f"unparsed NETS statement in {path}: {item[:80]}")
        tokens = item.split()
        name = tokens[1]
        use = re.search(r"\+ USE (\w+)", item)
        routing = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b(.*?)(?=\n\s*\+ (?!ROUTED|FIXED|COVER)|\Z)", item, re.S)
        head = item.split("+", 1)[0]
        nets[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "pins": len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)),
            "routing": (routing.group(1), " ".join(routing.group(2).split())) if routing else None,
        }
    vias = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\s*$", text, re.S | re.M)
    if match:
        for item in statements(match.group(1)):
            tokens = item.split()
            if tokens[0] != "-":
                fail(f"unparsed VIAS statement in {path}: {item[:80]}")
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            # a via by rule (the power grid's) is kept as None: it can be
            # used, but not created again from this file
            vias[tokens[1]] = rects if rects and "VIARULE" not in item and "POLYGON" not in item else None
    return nets, vias


def steps(name, kind, routing, block_vias):
    """Encoder steps of one net's routing text."""
    out = [f"net {name}"]
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    i = 0
    wire_type = kind
    x = y = None
    started = False

    def expect_point():
        nonlocal i, x, y
        if tokens[i] != "(":
            fail(f"net {name}: point expected at '{' '.join(tokens[i:i + 6])}'")
        close = tokens.index(")", i)
        values = tokens[i + 1:close]
        if len(values) not in (2, 3):
            fail(f"net {name}: point '{' '.join(values)}'")
        x = x if values[0] == "*" else int(values[0])
        y = y if values[1] == "*" else int(values[1])
        i = close + 1
        return [str(x), str(y)] + ([values[2]] if len(values) == 3 else [])

    while i < len(tokens):
        token = tokens[i]
        if token == "NEW" or not started:
            if token == "NEW":
                i += 1
            layer = tokens[i]
            i += 1
            if i < len(tokens) and tokens[i] in ("TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK", "VIRTUAL"):
                fail(f"net {name}: '{tokens[i]}' is not read")
            out.append(f"path {layer} {wire_type}")
            out.append("point " + " ".join(expect_point()))
            started = True
        elif token == "(":
            out.append("point " + " ".join(expect_point()))
        elif token == "RECT":
            i += 1
            if tokens[i] != "(":
                fail(f"net {name}: RECT without offsets")
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) != 4:
                fail(f"net {name}: RECT '{' '.join(values)}'")
            out.append("rect " + " ".join(values))
            i = close + 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
            fail(f"net {name}: '{token}' is not read")
        elif re.fullmatch(r"[A-Za-z_][\w$.\-\[\]]*", token):
            # a via at the last point
            out.append(("blockvia " if token in block_vias else "techvia ") + token)
            i += 1
            if i < len(tokens) and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"net {name}: via {token} with an orientation is not read")
        else:
            fail(f"net {name}: unparsed routing at '{' '.join(tokens[i:i + 6])}'")
    out.append("end")
    return out


before, before_vias = read(args.before)
after, after_vias = read(args.after)

if set(before) != set(after):
    fail(f"the two DEFs hold different nets: {len(set(before) ^ set(after))} differ")

lines = []
new_vias = set()
changed = clocks = 0
for name, net in after.items():
    old = before[name]["routing"]
    new = net["routing"]
    if old == new:
        continue
    if net["use"] == "CLOCK":
        clocks += 1
        if clocks <= 10:
            print(f"clock net {name} changed by the scratch route")
        continue
    if new is None:
        fail(f"net {name} was routed before the scratch route and not after")
    lines += steps(name, new[0], new[1], after_vias)
    for token in new[1].split():
        if token in after_vias and token not in before_vias:
            new_vias.add(token)
    changed += 1
if clocks:
    fail(f"{clocks} clock nets changed by the scratch route")
unrouted = [name for name, net in after.items() if net["routing"] is None and net["pins"] >= 2 and net["use"] not in ("POWER", "GROUND")]
if unrouted:
    fail(f"{len(unrouted)} nets of two or more pins without routing after the scratch route, first {unrouted[0]}")

via_lines = []
for name in sorted(new_vias):
    if after_vias[name] is None:
        fail(f"new via {name} is not a list of rectangles")
    via_lines.append(f"via {name}")
    via_lines += [f"viarect {layer} {x1} {y1} {x2} {y2}" for layer, x1, y1, x2, y2 in after_vias[name]]

with open(args.splice, "w") as out:
    out.write("\n".join(via_lines + lines) + "\n")
print(f"def_splice: {changed} nets changed, {len(new_vias)} new vias, written to {args.splice}")
