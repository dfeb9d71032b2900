#!/usr/bin/env python3
"""Compare the shape of the XOR trees that feed named registers in two gate-level netlists.

Each net in a register's fan-in cone is taken as the parity of a set of flip-flops' states,
inverted or not: a QN output inverts, and so do XNOR cells, inverters and a constant 1. Two
registers whose roots have the same set and inversion have the same next state. How many of the
XOR and XNOR cells' sets the two trees share says how alike their shapes are. The counts are
written for each register, and the script fails when a register is missing, its cone holds a cell
other than an XOR, XNOR, inverter or buffer, or the two roots differ.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
OUTPUTS = {"Y", "Q", "QN"}


def fail(message):
    print(f"syndrome_trees: FAIL, {message}")
    sys.exit(1)


def read(path):
    with open(path) as file:
        text = file.read()
    cells, drivers = {}, {}
    for master, name, pins in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins.strip())}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not cells:
        fail(f"{path} holds no cell")
    return cells, drivers


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\"))


def parity(cells, drivers, net, memo, found):
    """(the flip-flops whose parity the net carries, whether it is inverted); each XOR's set is
    added to found."""
    if net in memo:
        return memo[net]
    if re.fullmatch(r"1'b[01]", net):
        result = (frozenset(), net.endswith("1"))
    elif net not in drivers:
        result = (frozenset([net]), False)
    else:
        driver, output = drivers[net]
        master, pins = cells[driver]
        if master.startswith(("DFF", "SDF")):
            result = (frozenset([register_name(driver)]), output == "QN")
        elif master.startswith(("XOR2", "XNOR2", "INV", "BUF")):
            members, inverted = frozenset(), master.startswith(("XNOR2", "INV"))
            for pin, source in pins.items():
                if pin not in OUTPUTS:
                    source_members, source_inverted = parity(cells, drivers, source, memo, found)
                    members ^= source_members
                    inverted ^= source_inverted
            result = (members, inverted)
            if master.startswith(("XOR2", "XNOR2")):
                found.add(members)
        else:
            fail(f"{driver} ({master}) in a cone is no XOR, XNOR, inverter or buffer")
    memo[net] = result
    return result


def trees(path, pattern):
    cells, drivers = read(path)
    chosen = {register_name(name): pins for name, (master, pins) in cells.items()
              if master.startswith(("DFF", "SDF")) and fnmatch.fnmatchcase(register_name(name), pattern)}
    result = {}
    for register, pins in chosen.items():
        found = set()
        root = parity(cells, drivers, pins["D"], {}, found)
        result[register] = (root, found)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("pattern", help="register names, as a glob")
    args = parser.parse_args()
    first, second = trees(args.first, args.pattern), trees(args.second, args.pattern)
    if not first:
        fail(f"no register of {args.first} matches {args.pattern}")
    if set(first) != set(second):
        fail(f"the netlists differ in registers: {sorted(set(first) ^ set(second))}")
    print(f"{'register':40} {'inputs':>6} {'xor':>4} {'xor':>4} {'same':>4}")
    status = 0
    key = lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    for register in sorted(first, key=key):
        (root_a, sets_a), (root_b, sets_b) = first[register], second[register]
        if root_a != root_b:
            print(f"syndrome_trees: {register} has different next states")
            status = 1
        print(f"{register:40} {len(root_a[0]):6} {len(sets_a):4} {len(sets_b):4} {len(sets_a & sets_b):4}")
    if status:
        fail("a register's next state differs")
    print(f"syndrome_trees: PASS, {len(first)} registers with the same next state")


if __name__ == "__main__":
    main()
