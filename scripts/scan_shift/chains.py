#!/usr/bin/env python3
"""Traces the scan chains of a level's netlist from scan_in to scan_out through the SI pins."""

import argparse
import json
import re
import sys

IDENT = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENT})\s*\(\s*(\{{.*?\}}|[^()]*?)\s*\)", re.S)
RANGE = re.compile(r"^(\S+?)\[(\d+):(\d+)\]$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = ("input", "output", "inout", "wire", "module", "supply0", "supply1", "tri")


class Unreadable(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


def bits(expression, declared):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for part in expression[1:-1].split(","):
            result.extend(bits(part, declared))
        return result
    if re.match(r"^\d+'[bh]", expression):
        return [f"const:{expression}"]
    name = clean(expression)
    match = RANGE.match(name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    if name in declared:
        high, low = declared[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            raise Unreadable(f"{path}: no module {top}")
        self.path = path
        self.instances = {}
        self.alias = {}
        declared = {}
        statements = match.group(1).split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in KEYWORDS:
                found = re.match(r"^\w+\s*\[(\d+):(\d+)\]\s*(.*)$", statement, re.S)
                if found:
                    for name in found.group(3).split(","):
                        declared[clean(name)] = (int(found.group(1)), int(found.group(2)))
                continue
            if word == "assign":
                found = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not found:
                    raise Unreadable(f"{path}: unparsed statement {statement[:80]!r}")
                left, right = bits(found.group(1), declared), bits(found.group(2), declared)
                if len(left) != len(right):
                    raise Unreadable(f"{path}: widths differ in {statement[:80]!r}")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise Unreadable(f"{path}: unparsed statement {statement[:80]!r}")
            master, name = clean(found.group(1)), clean(found.group(2))
            pins = {}
            for pin, expression in CONNECTION.findall(found.group(3)):
                nets = bits(expression, declared)
                pin = clean(pin)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            self.instances[name] = (master, pins)
        if not self.instances:
            raise Unreadable(f"{path}: no instances")
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.root(net), []).append((name, pin))
        self.outputs = {}
        for target in self.alias:
            self.outputs.setdefault(self.root(target), []).append(target)

    def root(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def ports_on(self, net):
        net = self.root(net)
        return [net] + self.outputs.get(net, [])

    def next_sink(self, net, block_master):
        """The one scan sink reached from a net through buffers and inverters: (kind, name, pin, inversions)."""
        sinks = []
        frontier = [(net, 0)]
        for _ in range(16):
            following = []
            for current, inversions in frontier:
                for name, pin in self.loads.get(self.root(current), []):
                    master, pins = self.instances[name]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        sinks.append(("flop", name, pin, inversions))
                    elif master == block_master and pin.startswith("scan_in["):
                        sinks.append(("block", name, pin, inversions))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                        following.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
                sinks.extend(("port", port, "", inversions) for port in self.ports_on(current) if port.startswith("scan_out["))
            frontier = following
            if not frontier:
                break
        if len(sinks) != 1:
            return ("error", f"{len(sinks)} scan sinks from net {net}: {sinks[:4]}", "", 0)
        return sinks[0]


def trace(netlist, chain, block_master, block_lengths):
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    blocks = []
    seen = set()
    while True:
        kind, name, pin, gates = netlist.next_sink(net, block_master)
        inversions += gates
        if kind == "error":
            raise Unreadable(f"chain {chain}: {name}")
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise Unreadable(f"chain {chain} ends on {name}")
            return {"chain": chain, "flops": flops, "inversions": inversions, "blocks": blocks}
        if name in seen:
            raise Unreadable(f"chain {chain} loops at {name}")
        seen.add(name)
        if kind == "block":
            if pin != f"scan_in[{chain}]":
                raise Unreadable(f"chain {chain} enters {name} at {pin}")
            if block_lengths is None or chain not in block_lengths:
                raise Unreadable(f"chain {chain} passes {name}, whose chains are not given")
            inner = block_lengths[chain]
            flops += inner["flops"]
            inversions += inner["inversions"]
            blocks.append(name)
            net = netlist.instances[name][1].get(f"scan_out[{chain}]")
        else:
            flops += 1
            inversions += 1
            net = netlist.instances[name][1].get("QN")
        if net is None:
            raise Unreadable(f"chain {chain}: {name} drives no scan net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", help="chains of the partition, as written by this script")
    parser.add_argument("--block-master", default="pic_part")
    parser.add_argument("--block-copies", type=int, default=0, help="partition copies that chains 0 to 7 must pass")
    parser.add_argument("--json", required=True, help="chain lengths and inversions, written")
    parser.add_argument("--plusargs", help="the bench's plusargs, written")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        block = None
        if args.block:
            with open(args.block) as stream:
                block = {entry["chain"]: entry for entry in json.load(stream)["chains"]}
        chains = [trace(netlist, chain, args.block_master, block) for chain in range(args.chains)]
        flops = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master))
        on_chains = sum(chain["flops"] for chain in chains) - sum(
            block[entry["chain"]]["flops"] * len(entry["blocks"]) for entry in chains if entry["blocks"])
        if on_chains != flops:
            raise Unreadable(f"{flops} scan flops in the netlist, {on_chains} on the chains")
        for entry in chains:
            if block is not None and entry["chain"] < len(block) and len(entry["blocks"]) != args.block_copies:
                raise Unreadable(f"chain {entry['chain']} passes {entry['blocks']}, not {args.block_copies} partitions")
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        return 1

    for entry in chains:
        print(f"chain {entry['chain']}: {entry['flops']} flops, {entry['inversions']} inversions"
              + (f", through {' '.join(entry['blocks'])}" if entry["blocks"] else ""))
    with open(args.json, "w") as stream:
        json.dump({"netlist": args.netlist, "chains": chains}, stream, indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            for entry in chains:
                stream.write(f"+length{entry['chain']}={entry['flops']} +invert{entry['chain']}={entry['inversions'] % 2}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
