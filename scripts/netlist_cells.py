#!/usr/bin/env python3
"""Count the cell instances of gate-level netlists by master and by family, and compare them.

Usage: netlist_cells.py [--masters] NETLIST [NETLIST ...]

For each netlist it prints the number of instances, and the number with buffers (BUF*), tie cells (TIE*)
and SRAMs (fakeram*) aside, which is how sign-off's cells item counts logic cells. With two or more
netlists it prints, for each cell family (the master's name up to its drive, across threshold voltages)
whose count differs from the first netlist's, the counts and the difference; --masters prints each master
instead. A netlist without a module or without an instance is an error.
"""

import collections
import re
import sys

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
ASIDE = ("BUF", "TIE", "fakeram")


def count(path):
    masters = collections.Counter()
    modules = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    if not modules:
        raise SystemExit(f"netlist_cells: {path}: no module")
    if not masters:
        raise SystemExit(f"netlist_cells: {path}: no instance")
    return masters


def family(master):
    base = master.split("_ASAP7")[0]
    match = re.match(r"(.+?)x\d", base)
    return match.group(1) if match and not base.startswith("fakeram") else base


def families(masters):
    grouped = collections.Counter()
    for master, n in masters.items():
        grouped[family(master)] += n
    return grouped


def logic(masters):
    return sum(n for master, n in masters.items() if not master.startswith(ASIDE))


def main(args):
    by_master = "--masters" in args
    paths = [arg for arg in args if arg != "--masters"]
    if not paths:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    counts = [count(path) for path in paths]
    for path, masters in zip(paths, counts):
        print(f"netlist_cells: {path}: {sum(masters.values())} instances, {logic(masters)} with buffers, "
              f"ties and SRAMs aside")
    first = counts[0]
    for path, masters in zip(paths[1:], counts[1:]):
        print(f"netlist_cells: {path} against {paths[0]}, by {'master' if by_master else 'family'}:")
        a, b = (first, masters) if by_master else (families(first), families(masters))
        for name in sorted(set(a) | set(b)):
            if a[name] != b[name]:
                print(f"  {name:28s} {a[name]:7d} {b[name]:7d} {b[name] - a[name]:+7d}")
        print(f"  {'logic cells':28s} {logic(first):7d} {logic(masters):7d} {logic(masters) - logic(first):+7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
