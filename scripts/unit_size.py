#!/usr/bin/env python3
# Cells and area by unit

import argparse
import os
import re
import sys

from scan_chains import Netlist

LEF_FILES = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
]

UNIT_PATTERNS = [
    (re.compile(r"^u_lane([01])\.u_lookup\."), "lane {} lookup"),
    (re.compile(r"^u_lane([01])\.u_bank[0-3]\."), "lane {} SRAM wrappers"),
    (re.compile(r"^u_lane([01])\.u_bilinear\."), "lane {} bilinear"),
    (re.compile(r"^u_lane([01])\.u_opacity\."), "lane {} opacity"),
    (re.compile(r"^u_lane([01])\.u_blend\."), "lane {} blend"),
    (re.compile(r"^u_ingress\."), "ingress"),
    (re.compile(r"^u_egress\."), "egress"),
    (re.compile(r"^u_reset_sync\."), "reset synchronizer"),
]

LANE_UNITS = ["lookup", "SRAM wrappers", "bilinear", "opacity", "blend", "clock gates"]
SHARED_UNITS = ["ingress", "egress", "clock gates outside the lanes", "reset synchronizer", "top level"]
TOP = "top level"

INSTANCE_LINE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"unit_size: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    for pattern, label in UNIT_PATTERNS:
        found = pattern.match(name)
        if found:
            return label.format(*found.groups())
    return None


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"area": None, "class": None, "pins": {}, "clock": False}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and master["class"] is None:
                master["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and words[1] == "CLOCK" and pin is not None:
                master["clock"] = True
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="onawa_pic")
    options = parser.parse_args()

    # Read the cell sizes
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = read_lef([os.path.join(lef_folder, name) for name in LEF_FILES])
    print(f"unit_size: {len(masters)} masters from {lef_folder}")

    # Read the netlist
    if not os.path.exists(options.netlist):
        fail(f"{options.netlist} does not exist")
    try:
        netlist = Netlist(options.netlist, options.top)
    except SystemExit:
        fail(f"cannot read {options.netlist}")
    text = open(options.netlist).read()
    statements = [m for m in INSTANCE_LINE.findall(text) if m[0] != "module"]
    print(f"unit_size: {len(netlist.instances):,d} instances in {options.netlist}")
    if len(statements) != len(netlist.instances):
        fail(f"{len(statements)} instance statements but {len(netlist.instances)} distinct instances")

    # Sort the instances by kind
    kinds = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in masters:
            fail(f"{plain(name)} is a {master}, which no LEF file defines")
        cell = masters[master]
        if cell["class"] == "BLOCK":
            kinds[name] = "macro"
        elif master.startswith("ICG"):
            kinds[name] = "clock gate"
        elif cell["clock"]:
            kinds[name] = "flop"
        else:
            kinds[name] = "logic"

    # Name the unit of every register, clock gate and macro
    home = {}
    unknown = []
    for name, kind in kinds.items():
        if kind != "logic":
            home[name] = unit_of(plain(name))
            if home[name] is None:
                unknown.append(plain(name))
    if unknown:
        for name in sorted(unknown)[:10]:
            print(f"unit_size: no unit for {name}")
        fail(f"{len(unknown)} registers, clock gates or macros have no known unit prefix")
    units = sorted(set(home.values()))
    bit = {unit: 1 << index for index, unit in enumerate(units)}

    # Index the drivers and loads of every net
    output_ports = {name for name, direction in netlist.ports.items() if direction == "output"}
    drivers = {}
    loads = {}
    outputs = {}
    inputs = {}
    for name, (master, pins) in netlist.instances.items():
        directions = masters[master]["pins"]
        outputs[name] = []
        inputs[name] = []
        for pin, nets in pins.items():
            if pin not in directions:
                fail(f"{plain(name)} ({master}) has no pin {pin}")
            for net in nets:
                if net.startswith("const:"):
                    continue
                net = netlist.resolve(net)
                if directions[pin] == "OUTPUT":
                    if net in drivers:
                        fail(f"net {plain(net)} has two drivers")
                    drivers[net] = name
                    outputs[name].append(net)
                else:
                    loads.setdefault(net, []).append(name)
                    inputs[name].append(net)

    # Order the logic cells from inputs to outputs
    logic = [name for name, kind in kinds.items() if kind == "logic"]
    waiting = {}
    for name in logic:
        waiting[name] = sum(1 for net in inputs[name] if kinds.get(drivers.get(net)) == "logic")
    order = [name for name in logic if waiting[name] == 0]
    for name in order:
        for net in outputs[name]:
            for load in loads.get(net, []):
                if kinds[load] == "logic":
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        order.append(load)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} logic cells lie on combinational loops")
    print(f"unit_size: {len(logic):,d} logic cells, {len(kinds) - len(logic):,d} registers, clock gates and macros")

    # Collect the units that each cell's output reaches
    reached = {}
    to_port = {}
    for name in reversed(order):
        mask = 0
        port = False
        for net in outputs[name]:
            port = port or re.sub(r"\[\d+\]$", "", net) in output_ports
            for load in loads.get(net, []):
                if kinds[load] == "logic":
                    mask |= reached[load]
                    port = port or to_port[load]
                else:
                    mask |= bit[home[load]]
        reached[name] = mask
        to_port[name] = port

    # Collect the units whose registers drive each cell
    driven = {}
    for name in order:
        mask = 0
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver is None:
                continue
            if kinds[driver] == "logic":
                mask |= driven[driver]
            else:
                mask |= bit[home[driver]]
        driven[name] = mask

    # Attribute each logic cell
    # A cell that serves several units, such as the inverter on the true output of a broadcast register, goes to
    # the unit whose registers drive it, since the flat netlist holds one copy for all of them.
    single = {mask: unit for unit, mask in bit.items()}
    rules = {"reached": 0, "driven": 0, "top": 0}
    dangling = []
    for name in logic:
        if reached[name] in single:
            home[name] = single[reached[name]]
            rules["reached"] += 1
        elif reached[name] == 0 and not to_port[name]:
            dangling.append(plain(name))
        elif driven[name] in single:
            home[name] = single[driven[name]]
            rules["driven"] += 1
        else:
            home[name] = TOP
            rules["top"] += 1
    if dangling:
        for name in sorted(dangling)[:10]:
            print(f"unit_size: {name} reaches no register or port")
        fail(f"{len(dangling)} logic cells cannot be attributed")
    print(f"unit_size: {rules['reached']:,d} cells by the registers they reach, {rules['driven']:,d} by the "
          f"registers that drive them, {rules['top']:,d} at the top level")

    # Compare with the nets that keep a name inside a unit
    named = 0
    agreed = 0
    for name in logic:
        for net in outputs[name]:
            unit = unit_of(plain(net))
            if unit is not None:
                named += 1
                agreed += unit == home[name]
    print(f"unit_size: {agreed:,d} of {named:,d} logic cells that drive a net named inside a unit "
          f"are given that unit")

    # Count cells and area by row
    rows = {}
    macros = [0, 0.0]
    for name, kind in kinds.items():
        master = netlist.instances[name][0]
        area = masters[master]["area"]
        if kind == "macro":
            macros[0] += 1
            macros[1] += area
            continue
        row = home[name]
        if kind == "clock gate":
            row = re.sub(r"^(lane \d) .*", r"\1 clock gates", row)
            if not row.startswith("lane"):
                row = "clock gates outside the lanes"
        cells, flops, total = rows.get(row, (0, 0, 0.0))
        rows[row] = (cells + 1, flops + (kind == "flop"), total + area)

    # Print the table
    cell_count = sum(1 for kind in kinds.values() if kind != "macro")
    cell_area = sum(masters[netlist.instances[name][0]]["area"] for name, kind in kinds.items() if kind != "macro")

    def line(label, cells, flops, area):
        share = 100.0 * cells / cell_count if cell_count else 0.0
        print(f"{label:32s} {cells:>8,d} {flops:>7,d} {area:>11,.1f} {share:>6.1f}%")

    print()
    print(f"{'unit':32s} {'cells':>8s} {'flops':>7s} {'area um2':>11s} {'share':>7s}")
    listed = []
    for lane in (0, 1):
        labels = [f"lane {lane} {unit}" for unit in LANE_UNITS]
        for label in labels:
            line(label, *rows.get(label, (0, 0, 0.0)))
        listed += labels
        line(f"lane {lane} total", *(sum(rows.get(label, (0, 0, 0.0))[k] for label in labels) for k in range(3)))
    for label in SHARED_UNITS:
        line(label, *rows.get(label, (0, 0, 0.0)))
    listed += SHARED_UNITS
    summed = [sum(rows.get(label, (0, 0, 0.0))[k] for label in listed) for k in range(3)]
    line("total", *summed)
    print(f"{'SRAM macros, not in the total':32s} {macros[0]:>8,d} {'':>7s} {macros[1]:>11,.1f}")
    print()

    # Check the sum against the netlist
    cells_in_file = sum(1 for master, _ in statements if masters.get(master, {}).get("class") != "BLOCK")
    extra = sorted(set(rows) - set(listed))
    if extra:
        fail(f"rows outside the table: {', '.join(extra)}")
    if summed[0] != cells_in_file or summed[0] != cell_count:
        fail(f"the units hold {summed[0]} cells, the netlist {cells_in_file}")
    if abs(summed[2] - cell_area) > 0.01:
        fail(f"the units hold {summed[2]:.2f} um2, the netlist {cell_area:.2f} um2")
    print(f"unit_size: PASS {summed[0]:,d} cells and {summed[2]:,.1f} um2, "
          f"the netlist's own total")


if __name__ == "__main__":
    main()
