import sys

# The kit's extraction rules are nominal only. Sign-off takes the slow
# corner's wires at 1.12 times the nominal capacitance and the fast
# corner's at 0.88, so the flow scales a SPEF the same way.
source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
section = None
nets = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            nets += 1
        elif fields and fields[0].startswith("*"):
            section = fields[0]
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
if nets == 0:
    raise SystemExit(f"{source}: no *D_NET section")
print(f"{target}: capacitance of {nets} nets scaled by {factor}")
