#!/usr/bin/env python3
"""Judge a routed level from the gate sessions' results, their logs and the router's DRC report.

Every item carries the key of the sign-off check that judges the same thing, so that one row of
signoff/pending lists a known fault for both:

  LEVEL:constrained:endpoints/func    endpoints that check_setup finds unconstrained, but for input
                                      ports that drive nothing (the interface's unread inputs)
  LEVEL:sdc:matches/func/CORNER       STA warnings, while the constraints are read, of objects not
                                      found and of constraints that do nothing
  LEVEL:macros:placed                 macros left unplaced
  LEVEL:macros:inside                 macros not wholly inside the core
  LEVEL:macros:on_grid                macros off the manufacturing grid
  LEVEL:macros:overlap                pairs of overlapping macros
  LEVEL:grid:pins                     supply pins on no supply net of their kind
  LEVEL:grid:net/NET                  supply nets that check_power_grid finds in pieces
  LEVEL:routing:unrouted              signal nets with pins to join and no wire
  LEVEL:routing:opens                 wiring faults found by metal, where the router has such a check
  LEVEL:routing:rules/TYPE/LAYER      markers of the router's DRC report, by type and layer
  LEVEL:parasitics:extracted/CORNER   extraction from the routed wires; where it is refused, slack
                                      is timed on placement estimates
  LEVEL:slack:setup/func/CORNER       worst setup slack by the router's extraction and timer, shown
  LEVEL:slack:hold/func/CORNER        worst hold slack, likewise; both fail only when no path is timed
  LEVEL:gate:session                  a session that did not finish or wrote a line not understood

Slack is shown and not judged here. Sign-off's own slack check judges slack in CI. The session
hands the reference register's early and late clock arrivals to the constraints as numbers, because
the router's timer takes a reference pin on the capture side (early for setup, with reconvergence
credit) where sign-off takes its late arrival. On the routed top of sign-off run 3, with sign-off's
parasitics, scan_out[3] read -20.77 ps against sign-off's +24.07 ps before, and the worst 20 setup
endpoints now agree with sign-off's within 0.9 ps.

A row lists an item when its level matches (with *), its check is equal and its item, if given,
matches (with *). Rows of the early checks (early/...) and rows without a colon, the project's
own, list nothing here. A missing or unfinished results file, a log without the constraint
markers, a DRC report line that is not understood or a slack that is not a number fails the gate.
"""

import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--level", required=True)
parser.add_argument("--session", nargs=3, action="append", required=True, metavar=("CORNER", "RESULTS", "LOG"),
                    help="a gate session's corner, results file and log")
parser.add_argument("--drc", required=True, help="DRC report of the level's last detailed route")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--mode", default="func")
options = parser.parse_args()

items = []
shown = []


def item(check, name, failed, text):
    items.append((f"{options.level}:{check}:{name}", failed, text))


# session results
for corner, path, log in options.session:
    if not os.path.exists(path):
        item("gate", "session", True, f"{path} is missing")
        continue
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        item("gate", "session", True, f"{path} ends before the session's last check")
        lines = lines[:-1] if lines and lines[-1] == "end" else lines
    for line in lines:
        if line == "end":
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            item("gate", "session", True, f"{path}: unparsed line '{line}'")
            continue
        check, name, value, text = fields
        if check == "slack":
            try:
                slack = float(value)
            except ValueError:
                item(check, name, True, f"{value}: {text}")
                continue
            shown.append((f"{options.level}:{check}:{name}", f"{slack:+.2f} ps, {text}"))
        elif value.isdigit():
            item(check, name, int(value) > 0, f"{value} {text}".strip())
        else:
            item("gate", "session", True, f"{path}: unparsed line '{line}'")

# constraints that match nothing, from the warnings given while the SDC was read
for corner, results, path in options.session:
    if not os.path.exists(path):
        item("gate", "session", True, f"{path} is missing")
        continue
    text = open(path, errors="replace").read()
    start = text.find("gate: reading ")
    end = text.find("gate: constraints read", start)
    if start < 0 or end < 0:
        item("sdc", f"matches/{options.mode}/{corner.upper()}", True, f"{path} does not show the constraints read to the end")
        continue
    warnings = [line for line in text[start:end].splitlines()
                if re.search(r"\[WARNING STA-\d+\]", line)
                and re.search(r"not found|does nothing|no such", line)]
    first = f": {warnings[0].strip()}" if warnings else ""
    item("sdc", f"matches/{options.mode}/{corner.upper()}", bool(warnings), f"{len(warnings)} warnings of constraints that match nothing in {path}{first}")

# router DRC markers, by type and layer as the sign-off routing check names them
markers = {}
if not os.path.exists(options.drc):
    item("routing", "rules", True, f"{options.drc} is missing")
else:
    kind = None
    unparsed = []
    for line in open(options.drc).read().splitlines():
        if not line.strip():
            continue
        match = re.match(r"violation type: (.+)$", line)
        if match:
            kind = match.group(1).strip().replace(" ", "_")
            continue
        match = re.match(r"\s+bbox = \(.*\) - \(.*\) on Layer (\S+)$", line)
        if match and kind:
            key = f"rules/{kind}/{match.group(1)}"
            markers[key] = markers.get(key, 0) + 1
            kind = None
            continue
        if re.match(r"\s+srcs:", line) and kind:
            continue
        unparsed.append(line)
    if unparsed:
        item("routing", "rules", True, f"{len(unparsed)} lines of {options.drc} not understood: '{unparsed[0]}'")
    elif kind:
        item("routing", "rules", True, f"{options.drc} ends inside a marker")
    elif not markers:
        item("routing", "rules", False, f"0 markers in {options.drc}")
    for key, count in sorted(markers.items()):
        item("routing", key, True, f"{count} markers in {options.drc}")

# rows of signoff/pending
rows = []
if os.path.exists(options.pending):
    for line in open(options.pending).read().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key or key.startswith("early/"):
            continue
        rows.append((key.split(":", 2), reason.strip()))


def listed(key):
    name, check, rest = key.split(":", 2)
    for parts, reason in rows:
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(rest, parts[2]):
            return reason or "(no reason given)"
    return None


unlisted = 0
pending = 0
width = max(len(key) for key, _ in [(k, 0) for k, _, _ in items] + shown)
for key, text in shown:
    print(f"{'shown':8} {key:{width}}  {text}")
for key, failed, text in items:
    if not failed:
        verdict = "pass"
    else:
        reason = listed(key)
        if reason:
            verdict = "pending"
            pending += 1
            text = f"{text} [pending: {reason}]"
        else:
            verdict = "FAIL"
            unlisted += 1
    print(f"{verdict:8} {key:{width}}  {text}")

if unlisted:
    print(f"gate {options.level}: FAIL, {unlisted} unlisted of {unlisted + pending} failing items")
    sys.exit(1)
print(f"gate {options.level}: PASS" + (f", {pending} failing items listed in {options.pending}" if pending else ""))
