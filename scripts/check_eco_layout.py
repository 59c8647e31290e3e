import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold an ECO layout to its base: changed cells, SRAMs, supply wires and clock wires.")
parser.add_argument("--base", required=True, help="DEF of the base's final layout")
parser.add_argument("--eco", required=True, help="DEF of the ECO's final layout")
parser.add_argument("--max-changed-share", type=float, required=True, help="resized plus moved cells, percent of the base's")
parser.add_argument("--exclude", default="sg13g2_fill_*,sg13g2_decap_*,sg13g2_antennanp", help="masters left out of the base's count")
args = parser.parse_args()

component = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def sections(path):
    """The component, special-net and net entries of a DEF, by name."""
    components, special, nets = {}, {}, {}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                if line.strip().startswith("- "):
                    match = component.match(line)
                    if not match:
                        sys.exit(f"check_eco_layout: component line not understood in {path}: {line.strip()}")
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, status, int(x), int(y), orient)
                continue
            if section in ("special", "nets"):
                entry.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    name = text.split()[1]
                    (special if section == "special" else nets)[name] = text
    if not components or not nets:
        sys.exit(f"check_eco_layout: {path} has no components or nets")
    return components, special, nets


def shapes(text):
    """The connections and the set of wire segments of a net entry."""
    head, _, wiring = text.partition("+ ROUTED")
    segments = {segment.strip(" ;") for segment in re.split(r"\bNEW\b", wiring) if segment.strip(" ;")}
    return head.strip(), segments


misses = []


def check(condition, message):
    print(("ok    " if condition else "MISS  ") + message)
    if not condition:
        misses.append(message)


base_components, base_special, base_nets = sections(args.base)
eco_components, eco_special, eco_nets = sections(args.eco)
excluded = [pattern.replace("*", ".*") for pattern in args.exclude.split(",")]


def counted(master):
    return not any(re.fullmatch(pattern, master) for pattern in excluded)


# cells of the base resized, moved or removed
base_cells = {name: entry for name, entry in base_components.items() if counted(entry[0])}
resized = [name for name, entry in base_cells.items() if name in eco_components and eco_components[name][0] != entry[0]]
moved = [name for name, entry in base_cells.items()
         if name in eco_components and eco_components[name][2:] != entry[2:]]
removed = [name for name in base_cells if name not in eco_components]
added = [name for name, entry in eco_components.items() if name not in base_components and counted(entry[0])]
changed = set(resized) | set(moved)
share = 100.0 * len(changed) / len(base_cells)
print(f"base cells without fill and diodes: {len(base_cells)}; ECO: {len(resized)} resized, {len(moved)} moved, "
      f"{len(removed)} removed, {len(added)} added")
check(share <= args.max_changed_share,
      f"resized plus moved cells {len(changed)}, {share:.2f}% of the base's (at most {args.max_changed_share}%)")
check(not removed, f"no cell of the base removed ({', '.join(removed[:5])})")

# SRAMs
srams = [name for name, entry in base_components.items() if entry[0].startswith("RM_IHPSG13")]
sram_misses = [name for name in srams if eco_components.get(name) != base_components[name]]
check(srams and not sram_misses, f"{len(srams)} SRAMs keep place and orientation ({', '.join(sram_misses)})")

# supply wires
supply_misses = [name for name in base_special if eco_special.get(name) != base_special[name]]
supply_misses += [name for name in eco_special if name not in base_special]
check(base_special and not supply_misses, f"{len(base_special)} supply nets keep their wires ({', '.join(supply_misses)})")

# clock wires
clocks = [name for name, text in base_nets.items() if "+ USE CLOCK" in text]
clock_misses = [name for name in clocks if name not in eco_nets or shapes(eco_nets[name]) != shapes(base_nets[name])]
check(clocks and not clock_misses,
      f"{len(clocks)} clock nets keep their connections and wires ({len(clock_misses)} changed: {', '.join(clock_misses[:5])}{' ...' if len(clock_misses) > 5 else ''})")

if misses:
    print(f"ECO layout: {len(misses)} misses")
    sys.exit(1)
print("ECO layout: held to the base")
