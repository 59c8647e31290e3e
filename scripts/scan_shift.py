import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Shift simulation through every scan chain of a gate-level netlist.")
parser.add_argument("netlist", help="Verilog netlist written from the stitched database")
parser.add_argument("--settings", default="flow/config.mk")
parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
parser.add_argument("--chains", type=int, default=10)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for the simulation")
parser.add_argument("--work", default="build/scan_shift")
args = parser.parse_args()

misses = []

def miss(message):
    misses.append(message)

def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = re.sub(r"\$\((\w+)\)", lambda name: found.get(name.group(1), os.environ.get(name.group(1), "")), match.group(2))
    return found

kit = settings(args.settings)
liberty = kit.get("SLOW_LIBS", "").split()[:1]
sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
cells = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
models = [f"{sram}/{kit.get('SRAM', '')}.v", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{cells}/sg13g2_udp.v"]
for path in [args.netlist, args.bench, f"{cells}/sg13g2_stdcell.v"] + liberty + models:
    if not os.path.isfile(path):
        sys.exit(f"scan_shift: {path} is missing")
os.makedirs(args.work, exist_ok=True)

# pin directions and functions of the standard cells
masters = {}
cell = pin = None
for line in open(liberty[0]):
    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if match:
        cell = masters.setdefault(match.group(1), {})
        pin = None
        continue
    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if match and cell is not None:
        pin = cell.setdefault(match.group(1), {})
        continue
    match = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
    if match and pin is not None and match.group(1) not in pin:
        pin[match.group(1)] = match.group(2).strip()

def inputs(master):
    return [name for name, pin in masters.get(master, {}).items() if pin.get("direction") == "input"]

def outputs(master):
    return [name for name, pin in masters.get(master, {}).items() if pin.get("direction") == "output"]

def passes(master):
    # a buffer or an inverter, with its polarity
    ins, outs = inputs(master), outputs(master)
    if len(ins) != 1 or len(outs) != 1:
        return None
    function = masters[master][outs[0]].get("function", "").replace(" ", "").strip("()")
    if function == ins[0]:
        return 0
    if function in (f"!{ins[0]}", f"{ins[0]}'"):
        return 1
    return None

# netlist: instances with their connections, and aliases from assign
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
name = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"

def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net

alias = {}

def root(net):
    while net in alias:
        net = alias[net]
    return net

for match in re.finditer(rf"\bassign\s+({name})\s*=\s*({name})\s*;", text):
    left, right = root(clean(match.group(1))), root(clean(match.group(2)))
    if left != right:
        alias[left] = right

instances = {}
loads = {}
statement = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({name})\s*\((.*?)\)\s*;", re.M | re.S)
for match in statement.finditer(text):
    master, instance, body = match.group(1), clean(match.group(2)), match.group(3)
    if master in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    pins = {pin: root(clean(net)) for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({name})\s*\)", body)}
    instances[instance] = (master, pins)
    for pin, net in pins.items():
        if pin in inputs(master):
            loads.setdefault(net, []).append((instance, pin))
if not instances:
    sys.exit(f"scan_shift: no instances read from {args.netlist}")

scan_outputs = {root(f"scan_out[{index}]"): index for index in range(args.chains)}

def scan_loads(net, polarity):
    # flop scan inputs and scan_out ports reached through buffers and inverters
    found = []
    pending = [(net, polarity)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outputs:
            found.append(("port", scan_outputs[current], parity))
        for instance, pin in loads.get(current, []):
            master, pins = instances[instance]
            if pin == "SCD":
                found.append(("flop", instance, parity))
                continue
            flips = passes(master)
            if flips is not None and outputs(master)[0] in pins:
                pending.append((pins[outputs(master)[0]], parity ^ flips))
    return found

# trace every chain from scan_in to scan_out
chains = {}
visited = set()
for index in range(args.chains):
    net = root(f"scan_in[{index}]")
    members = []
    parity = 0
    problem = None
    while problem is None:
        found = scan_loads(net, parity)
        if len(found) != 1:
            after = members[-1] if members else f"scan_in[{index}]"
            problem = f"{len(found)} scan loads after {after}"
            break
        kind, load, parity = found[0]
        if kind == "port":
            if load != index:
                problem = f"ends at scan_out[{load}]"
            break
        if load in visited:
            problem = f"meets {load} twice"
            break
        visited.add(load)
        members.append(load)
        master, pins = instances[load]
        if "Q" not in pins:
            problem = f"{load} has no Q connection"
            break
        net = pins["Q"]
    chains[index] = (len(members), parity, problem)
    if problem:
        miss(f"chain {index} does not trace: {problem}")
flops = sum(1 for master, pins in instances.values() if "SCD" in masters.get(master, {}))
if len(visited) != flops:
    miss(f"{flops - len(visited)} of {flops} scan flops on no chain")

# Only the scan paths and the cones of the clock, reset and scan-enable
# pins are simulated. With scan_en high no flop takes D and no clock gate
# looks at GATE, so no other cell can change what is shifted, and the
# functional logic would take most of the run time.
drivers = {}
for instance, (master, pins) in instances.items():
    for pin in outputs(master):
        if pin in pins:
            drivers[pins[pin]] = instance

def storage(master):
    return "SCD" in masters.get(master, {}) or "GCLK" in masters.get(master, {})

kept = set()
pending = []
for instance, (master, pins) in instances.items():
    if storage(master):
        kept.add(instance)
        pending += [(net, pin != "SCD") for pin, net in pins.items() if pin in inputs(master) and pin not in ("D", "GATE")]
pending += [(root(f"scan_out[{index}]"), False) for index in range(args.chains)]
done = set()
while pending:
    net, whole = pending.pop()
    if (net, whole) in done or net not in drivers:
        continue
    done.add((net, whole))
    instance = drivers[net]
    master, pins = instances[instance]
    kept.add(instance)
    if storage(master):
        if whole:
            pending += [(pins[pin], True) for pin in inputs(master) if pin in pins and pin not in ("D", "GATE")]
    elif master in masters:
        pending += [(pins[pin], whole) for pin in inputs(master) if pin in pins]
    else:
        pending += [(other, True) for other in pins.values() if other != net]
reduced = []
position = 0
for match in statement.finditer(text):
    instance = clean(match.group(2))
    if instance in instances and instance not in kept:
        reduced.append(text[position:match.start()])
        position = match.end()
reduced.append(text[position:])
netlist = os.path.join(args.work, "scan_paths.v")
open(netlist, "w").write("".join(reduced))

# In Icarus a flop behind a deeper clock path samples after a shallower
# neighbour has already changed, because every gate on a zero-delay clock
# path adds a delta cycle. A copy of the cell models gives Q and Q_N 100 ps.
source = open(f"{cells}/sg13g2_stdcell.v").read()
delayed, count = re.subn(r"\bbuf\s*\((Q|Q_N),\s*(int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", source)
if count == 0:
    sys.exit("scan_shift: no flop output found to delay in the cell models")
cell_models = os.path.join(args.work, "sg13g2_stdcell_delayed.v")
open(cell_models, "w").write(delayed)

# simulate
plusargs = [f"+seed={args.seed}"]
for index, (length, parity, problem) in chains.items():
    if problem is None:
        plusargs += [f"+length{index}={length}", f"+invert{index}={parity}"]
results = {}
binary = os.path.join(args.work, "scan_shift.vvp")
compile_log = os.path.join(args.work, "compile.log")
run_log = os.path.join(args.work, "run.log")
with open(compile_log, "w") as log:
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", args.bench, netlist, cell_models] + models,
                              stdout=log, stderr=subprocess.STDOUT).returncode == 0
if not compiled:
    miss(f"the netlist does not compile (see {compile_log})")
else:
    try:
        with open(run_log, "w") as log:
            code = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    output = open(run_log).read()
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", output, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if code is None:
        miss(f"the simulation ran past {args.timeout} s (see {run_log})")
    elif code or "SHIFT DONE" not in output:
        miss(f"the simulation did not finish (see {run_log})")

print(f"{'chain':>5} {'traced':>7} {'inverted':>8} {'compared':>9} {'mismatches':>10}  first mismatch (cycle)")
for index, (length, parity, problem) in chains.items():
    if problem:
        print(f"{index:>5} {'broken':>7}")
        continue
    if index not in results:
        print(f"{index:>5} {length:>7} {parity:>8}")
        if compiled:
            miss(f"chain {index}: no result from the simulation")
        continue
    simulated, compared, mismatches, first = results[index]
    print(f"{index:>5} {length:>7} {parity:>8} {compared:>9} {mismatches:>10}  {first if mismatches else '-'}")
    if simulated != length or compared != 2 * length + 1:
        miss(f"chain {index}: {compared} bits compared for {length} flops")
    elif mismatches:
        miss(f"chain {index}: {mismatches} of {compared} bits out of scan_out[{index}] wrong, first at cycle {first}")
print(f"{len(kept)} of {len(instances)} cells simulated")
for message in misses:
    print("MISS  " + message)
if misses:
    print(f"{len(misses)} misses")
    sys.exit(1)
print(f"{len(chains)} chains of {', '.join(str(length) for length, parity, problem in chains.values())} flops shift intact")
