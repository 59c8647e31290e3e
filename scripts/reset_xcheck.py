import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Four-state reset simulation: no control output may be unknown once the resets are applied.")
parser.add_argument("--rtl", metavar="DESIGN_JSON", help="simulate the RTL listed in this design file")
parser.add_argument("--netlist", action="append", default=[], help="simulate this gate-level netlist (repeatable)")
parser.add_argument("--settings", default="flow/config.mk")
parser.add_argument("--bench", default="tests/reset/reset_xcheck_tb.sv")
parser.add_argument("--seeds", type=int, default=3)
parser.add_argument("--work", default="build/reset_xcheck")
args = parser.parse_args()
if not args.rtl and not args.netlist:
    sys.exit("reset_xcheck: name the RTL (--rtl) or a netlist (--netlist)")

OUTPUTS = ("sample_ready", "soft_valid", "soft_first", "soft_last", "ring_out_valid")
misses = []

def miss(message):
    print("MISS  " + message)
    misses.append(message)

def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = re.sub(r"\$\((\w+)\)", lambda name: found.get(name.group(1), os.environ.get(name.group(1), "")), match.group(2))
    return found

# kit models
kit = settings(args.settings)
sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
cells = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
models = [f"{sram}/{kit.get('SRAM', '')}.v", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v"]
for path in models + [args.bench] + args.netlist:
    if not os.path.isfile(path):
        sys.exit(f"reset_xcheck: {path} is missing")
os.makedirs(args.work, exist_ok=True)

def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode

views = []

# Icarus does not parse the SystemVerilog sources, so Yosys elaborates them
# into processes first. No cell mapping or optimization is done.
if args.rtl:
    design = json.load(open(args.rtl))
    base = os.path.dirname(os.path.abspath(args.rtl))
    sources = [path if os.path.isabs(path) else os.path.join(base, path) for path in design["files"]]
    liberty = kit.get("SLOW_LIBS", "").split()
    missing = [path for path in sources + liberty if not os.path.isfile(path)]
    if missing:
        sys.exit(f"reset_xcheck: {missing[0]} is missing")
    elaborated = os.path.join(args.work, "rtl.v")
    script = (f"read_liberty -lib {' '.join(liberty)}; "
              f"read_slang --top {design['top']} --ignore-assertions {' '.join(sources)}; "
              f"hierarchy -check -top {design['top']}; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
    if run(["yosys", "-q", "-p", script], os.path.join(args.work, "rtl_yosys.log")):
        miss(f"rtl: Yosys does not elaborate the RTL (see {args.work}/rtl_yosys.log)")
    else:
        views.append(("rtl", elaborated))
for index, netlist in enumerate(args.netlist):
    view = os.path.splitext(os.path.basename(netlist))[0]
    views.append((view if view not in [name for name, source in views] else f"{view}_{index}", netlist))

# simulate
rows = []
for view, source in views:
    binary = os.path.join(args.work, f"{view}.vvp")
    log = os.path.join(args.work, f"{view}_compile.log")
    if run(["iverilog", "-g2012", "-o", binary, "-s", "reset_xcheck_tb", args.bench, source] + models, log):
        miss(f"{view}: {source} does not compile (see {log})")
        continue
    for seed in range(1, args.seeds + 1):
        log = os.path.join(args.work, f"{view}_seed{seed}.log")
        code = run(["vvp", "-n", binary, f"+seed={seed}"], log)
        text = open(log).read()
        found = {match.group(1): (int(match.group(2)), int(match.group(3)), float(match.group(4)))
                 for match in re.finditer(r"^OUTPUT (\w+) samples (\d+) unknown (\d+) first (\S+)$", text, re.M)}
        if code or "XCHECK DONE" not in text:
            miss(f"{view} seed {seed}: the simulation did not finish (see {log})")
            continue
        for name in OUTPUTS:
            if name not in found:
                miss(f"{view} seed {seed}: no samples of {name} reported")
                continue
            samples, unknown, first = found[name]
            rows.append((view, seed, name, samples, unknown, first))
            if samples == 0:
                miss(f"{view} seed {seed}: {name} was never sampled")
            elif unknown:
                miss(f"{view} seed {seed}: {name} unknown in {unknown} of {samples} samples, first at {first:.3f} ns")

width = max([len(view) for view, source in views] + [4])
print(f"{'view':<{width}} {'seed':>4}  {'output':<16} {'samples':>7} {'unknown':>7}  first unknown (ns)")
for view, seed, name, samples, unknown, first in rows:
    print(f"{view:<{width}} {seed:>4}  {name:<16} {samples:>7} {unknown:>7}  {first:.3f}" if unknown else
          f"{view:<{width}} {seed:>4}  {name:<16} {samples:>7} {unknown:>7}  -")
if misses:
    print(f"{len(misses)} misses")
    sys.exit(1)
print(f"no control output unknown after reset ({', '.join(view for view, source in views)})")
