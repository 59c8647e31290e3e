"""Cells by unit from the hierarchical count of scripts/count_cells.tcl.

ABC's buffers (sg13g2_buf_1) are left out, as the flow removes them before
the floorplan, and ties are counted with the logic.
"""

import re
import sys

UNITS = (
    ("intake", "intake"),
    ("channel estimator", "channel_estimator"),
    ("prefilter design", "prefilter_design"),
    ("prefilter", "prefilter"),
    ("trellis", "trellis_engine"),
    ("soft output", "soft_output"),
    ("ring", "ring_"),
    ("transmit pipe", "transmit_pipe"),
)

# an instance path inside a module name says where the copy sits
def unit_of(name):
    path = name.split("$", 1)[1] if "$" in name else ""
    parts = path.split(".")
    top = parts[1] if len(parts) > 1 else ""
    owners = {"u_intake": "intake", "u_estimator": "channel estimator", "u_prefilter_design": "prefilter design",
              "u_prefilter": "prefilter", "u_trellis": "trellis", "u_soft_output": "soft output",
              "u_ring_node": "ring", "u_ring_bridge": "ring", "u_transmit": "transmit pipe"}
    if top in owners:
        return owners[top]
    if top.startswith("u_buffer") or top in ("u_inverse", "u_combined", "u_soft0", "u_soft1"):
        return "SRAM wrappers"
    return "top and glue"


def main():
    report = open(sys.argv[1]).read()
    modules = {}
    for match in re.finditer(r"=== (\S+) ===(.*?)(?==== |\Z)", report, re.S):
        name, body = match.groups()
        total = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, re.M)
        if total is None:
            sys.exit(f"no cell count for {name}")
        buffers = re.search(r"^\s+(\d+)\s+\S+\s+sg13g2_buf_1$", body, re.M)
        flops = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+\S+\s+sg13g2_s?dfrbpq?_\d$", body, re.M))
        area = sum(float(size) for size, cell in re.findall(r"^\s+\d+\s+(\S+)\s+((?:sg13g2|RM_IHPSG13)_\S+)$", body, re.M)
                   if cell != "sg13g2_buf_1")
        modules[name] = (int(total.group(1)) - (int(buffers.group(1)) if buffers else 0), flops, area)

    if not modules:
        sys.exit("no modules in the report")

    totals = {}
    for name, (cells, flops, area) in modules.items():
        unit = unit_of(name)
        cells_sum, flops_sum, area_sum = totals.get(unit, (0, 0, 0.0))
        totals[unit] = (cells_sum + cells, flops_sum + flops, area_sum + area)

    print(f"{'unit':20s} {'cells':>8s} {'flops':>7s} {'area um2':>10s}")
    for unit, (cells, flops, area) in sorted(totals.items(), key=lambda item: -item[1][0]):
        print(f"{unit:20s} {cells:8d} {flops:7d} {area:10.0f}")
    print(f"{'total':20s} {sum(row[0] for row in totals.values()):8d} {sum(row[1] for row in totals.values()):7d}"
          f" {sum(row[2] for row in totals.values()):10.0f}")


if __name__ == "__main__":
    main()
