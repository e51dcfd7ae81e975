"""A hand-off netlist without physical-only cells against the full one: the same instances but
for the cells without a timing view, and none of those left."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def instances(path):
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("ERROR cannot read %s: %s" % (path, error))
    modules = 0
    with handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                found[match.group(2)] = match.group(1)
    if modules == 0 or not found:
        sys.exit("ERROR %s holds no module with instances" % path)
    return found


def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", handle.read(), re.M))
        except OSError as error:
            sys.exit("ERROR cannot read %s: %s" % (path, error))
    if not cells:
        sys.exit("ERROR no cells in the libraries")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    args = parser.parse_args()

    full = instances(args.full)
    logic = instances(args.logic)
    timed = liberty_cells(args.libs)
    physical = {name: master for name, master in full.items() if master not in timed}
    failed = 0

    def verdict(ok, text):
        nonlocal failed
        print("%s %s" % ("PASS" if ok else "FAIL", text))
        failed += 0 if ok else 1

    counts = {}
    for master in physical.values():
        counts[master] = counts.get(master, 0) + 1
    print("physical-only cells in %s: %s" % (args.full, ", ".join("%s %d" % item for item in sorted(counts.items())) or "none"))
    left = sorted(name for name, master in logic.items() if master not in timed)
    verdict(not left, "%d instances in %s, none without a timing view%s"
            % (len(logic), args.logic, "; left: " + ", ".join(left[:10]) if left else ""))
    expected = {name: master for name, master in full.items() if name not in physical}
    lost = sorted(set(expected) - set(logic))
    added = sorted(set(logic) - set(expected))
    changed = sorted(name for name in set(expected) & set(logic) if expected[name] != logic[name])
    verdict(not lost and not added and not changed,
            "the same %d logic instances as the full netlist (%d lost, %d added, %d of another master)"
            % (len(expected), len(lost), len(added), len(changed)))
    for label, names in (("lost", lost), ("added", added), ("changed", changed)):
        if names:
            print("%s: %s" % (label, ", ".join(names[:10])))
    print("netlist %s: %d failed" % (args.logic, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
