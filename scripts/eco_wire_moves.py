"""Which detailed route of the ECO moves which clock wire, and why.

Reads the base's DEF and the DEFs written after each detailed route of the
ECO stage (in the order of the calls), and for each call lists the clock
nets whose connections or wire segments differ from the DEF before it. Each
moved segment is measured against three things of the same call: the
violation markers of the router's passes (the call's per-pass DRC reports),
the wires of the signal nets that the call rerouted, and the cells that it
added (buffers, resized cells' new masters are not added cells; diodes
are). Prints a table; exits 1 if an input is missing or not understood.
"""
import argparse
import glob
import math
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--base", required=True, help="the base's final DEF")
parser.add_argument("--defs", nargs="+", required=True, help="DEF after each detailed route, in call order (<tag>.def)")
parser.add_argument("--reports", required=True, help="folder of the per-pass DRC reports (<tag>_drc.rpt-<pass>.rpt)")
parser.add_argument("--log", required=True, help="the stage's log, for the violations after each pass")
parser.add_argument("--segments", action="store_true", help="list every moved clock segment, not only each net's nearest")
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco_wire_moves: {message}")


component = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    """Units, cell places and, for each regular net, its head and set of segments."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    units = None
    cells, nets, pins = {}, {}, {}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.strip().startswith("- "):
                match = component.match(line)
                if not match:
                    fail(f"component line not understood in {path}: {line.strip()}")
                name, master, _, x, y, _ = match.groups()
                cells[name] = (master, int(x), int(y))
            elif section == "nets":
                entry.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    head, _, wiring = text.partition("+ ROUTED")
                    segments = {s.strip(" ;") for s in re.split(r"\bNEW\b", wiring) if s.strip(" ;")}
                    nets[text.split()[1]] = (head.strip(), segments, "+ USE CLOCK" in head)
                    for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head):
                        if inst != "PIN":
                            pins.setdefault(inst, set()).add(text.split()[1])
    if not units or not cells or not nets:
        fail(f"{path} has no units, components or nets")
    return units, cells, nets, pins


point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
rect = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def segment_box(segment):
    """Layer and bounding box of one routing statement (centre lines, patches)."""
    layer = segment.split()[0]
    xs, ys = [], []
    x = y = None
    for px, py in point.findall(segment):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if x is None or y is None:
            fail(f"routing statement not understood: {segment}")
        xs.append(x)
        ys.append(y)
    if not xs:
        fail(f"routing statement without a point: {segment}")
    patch = rect.search(segment)
    if patch:
        dx1, dy1, dx2, dy2 = map(int, patch.groups())
        return layer, (xs[-1] + dx1, ys[-1] + dy1, xs[-1] + dx2, ys[-1] + dy2)
    return layer, (min(xs), min(ys), max(xs), max(ys))


def distance(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return math.hypot(dx, dy)


def nearest(box, others):
    best = None
    for label, other in others:
        d = distance(box, other)
        if best is None or d < best[0]:
            best = (d, label)
    return best


violation = re.compile(r"^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)$")


def read_markers(tag, units):
    """Violation markers of one call, as (pass, type, box): the router writes a
    report after each pass but the first, and one at its end."""
    final = os.path.join(args.reports, f"{tag}_drc.rpt")
    if not os.path.exists(final):
        fail(f"{final} is missing")
    files = [(int(re.search(r"-(\d+)\.rpt$", p).group(1)), p)
             for p in glob.glob(os.path.join(args.reports, f"{tag}_drc.rpt-*.rpt"))]
    markers = []
    for number, path in sorted(files) + [("end", final)]:
        kind = None
        with open(path) as lines:
            for line in lines:
                text = line.strip()
                if not text:
                    continue
                if text.startswith("violation type:"):
                    kind = text.split(":", 1)[1].strip()
                elif text.startswith("srcs:") or text.startswith("congestion information:") \
                        or text.startswith("comment:"):
                    pass
                elif violation.match(line):
                    x1, y1, x2, y2, layer = violation.match(line).groups()
                    box = tuple(round(float(v) * units) for v in (x1, y1, x2, y2))
                    markers.append((number, f"{kind} on {layer}", box))
                else:
                    fail(f"line not understood in {path}: {text}")
    return markers


def passes_in_log():
    """Violations after each pass, per call, from the stage's log."""
    if not os.path.exists(args.log):
        fail(f"{args.log} is missing")
    calls, current = [], None
    with open(args.log) as lines:
        for line in lines:
            if "[INFO DRT-0194] Start detail routing." in line:
                current = []
            elif "Number of violations =" in line and current is not None:
                current.append(int(line.split("=")[1].strip().rstrip(".")))
            elif "[INFO DRT-0198] Complete detail routing." in line and current is not None:
                calls.append(current)
                current = None
    return calls


units, previous_cells, previous_nets, _ = read_def(args.base)
log_calls = passes_in_log()
if len(log_calls) != len(args.defs):
    fail(f"{len(log_calls)} detailed routes in the log, {len(args.defs)} DEFs")
clock_names = [name for name, entry in previous_nets.items() if entry[2]]
print(f"base: {len(clock_names)} clock nets, {len(previous_nets)} nets, {len(previous_cells)} cells")


def show(found):
    return "none" if found is None else f"{found[0] / units:.2f} um ({found[1]})"


for call, path in enumerate(args.defs):
    tag = os.path.basename(path)[:-len(".def")]
    def_units, cells, nets, pins = read_def(path)
    if def_units != units:
        fail(f"{path} has {def_units} units, the base {units}")
    markers = read_markers(tag, units)
    # the call routes the nets of the cells that are new, resized or moved
    # since the DEF before it; every other net that changes is a neighbour
    # that the router ripped up
    changed_cells = [name for name, entry in cells.items()
                     if name not in previous_cells or previous_cells[name] != entry]
    routed = set().union(*(pins.get(name, set()) for name in changed_cells)) if changed_cells else set()
    added = [(f"cell {name} ({entry[0]})", (entry[1], entry[2], entry[1], entry[2]))
             for name, entry in cells.items() if name not in previous_cells]
    routed_wires, neighbour_wires, neighbours, moved_clocks = [], [], set(), []
    for name, (head, segments, clock) in nets.items():
        before = previous_nets.get(name)
        if before is not None and before[0] == head and before[1] == segments:
            continue
        old = before[1] if before else set()
        if clock:
            moved_clocks.append((name, before is None or before[0] != head, old - segments, segments - old))
            if name in routed:
                fail(f"clock net {name} is a net of a changed cell")
            continue
        if name not in routed:
            neighbours.add(name)
        for segment in segments ^ old:
            layer, box = segment_box(segment)
            (routed_wires if name in routed else neighbour_wires).append((f"net {name} {layer}", box))
    print()
    print(f"call {call + 1} ({tag}): violations after each pass {log_calls[call]}; "
          f"{len(markers)} violation markers in the reports; {len(changed_cells)} cells new, resized or moved "
          f"({len(added)} new); {len(routed)} nets of those cells routed; "
          f"{len(neighbours)} other signal nets ripped up and rerouted; {len(moved_clocks)} clock nets changed")
    for name, connections, removed, new in moved_clocks:
        boxes = [segment_box(segment) for segment in removed | new]
        by_pass = {}
        for number, label, marker in markers:
            for layer, box in boxes:
                d = distance(box, marker)
                if number not in by_pass or d < by_pass[number][0]:
                    by_pass[number] = (d, f"{label}, pass {number}")
        first = min((number for number, (d, _) in by_pass.items() if d <= 2 * units and number != "end"), default=None)
        near_marker = min(by_pass.values(), default=None)
        near_routed = min((found for found in (nearest(box, routed_wires) for _, box in boxes) if found), default=None)
        near_neighbour = min((found for found in (nearest(box, neighbour_wires) for _, box in boxes) if found), default=None)
        near_cell = min((found for found in (nearest(box, added) for _, box in boxes) if found), default=None)
        print(f"  {name}: connections {'changed' if connections else 'kept'}, {len(removed)} segments removed, "
              f"{len(new)} added; nearest marker {show(near_marker)}"
              f"{'' if first is None else f' (first within 2 um after pass {first})'}; "
              f"nearest routed net {show(near_routed)}; nearest ripped-up neighbour {show(near_neighbour)}; "
              f"nearest new cell {show(near_cell)}")
        if args.segments:
            for kind, group in (("removed", removed), ("added", new)):
                for segment in sorted(group):
                    layer, box = segment_box(segment)
                    print(f"      {kind} {layer} {tuple(v / units for v in box)}: "
                          f"routed net {show(nearest(box, routed_wires))}; neighbour {show(nearest(box, neighbour_wires))}")
    previous_cells, previous_nets = cells, nets
