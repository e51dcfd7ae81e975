"""A block's constraints as written out by a timing session: its clocks and mode, a delay on
every signal port, and nothing left that needs the project's own Tcl."""

import argparse
import re
import sys

MODES = {
    "func": {"core_clk": 833.3, "hclk": 2500.0, "scan_en": "0"},
    "shift": {"core_clk": 5000.0, "hclk": 5000.0, "scan_en": "1"},
}


def lef_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("ERROR cannot read %s: %s" % (path, error))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = direction.group(1) if direction else ""
    if not pins:
        sys.exit("ERROR no pins in %s" % path)
    return pins


def ports_of(command):
    names = []
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", command):
        names.extend(group.strip("{}").split())
    return names


def expand(names, pins):
    found = set()
    for name in names:
        pattern = re.compile("^" + re.escape(name).replace(r"\*", ".*") + "$")
        found |= {pin for pin in pins if pattern.match(pin)}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    args = parser.parse_args()
    try:
        text = open(args.sdc).read()
    except OSError as error:
        sys.exit("ERROR cannot read %s: %s" % (args.sdc, error))
    commands = [line for line in text.replace("\\\n", " ").splitlines() if line.strip() and not line.startswith("#")]
    if not commands:
        sys.exit("ERROR %s holds no commands" % args.sdc)
    pins = lef_pins(args.lef)
    expected = MODES[args.mode]
    failed = 0

    def verdict(ok, message):
        nonlocal failed
        print("%s %s" % ("PASS" if ok else "FAIL", message))
        failed += 0 if ok else 1

    for clock in ("core_clk", "hclk"):
        found = [line for line in commands if line.startswith("create_clock") and re.search(r"-name %s\b" % clock, line)]
        period = re.search(r"-period\s+([\d.]+)", found[0]) if len(found) == 1 else None
        verdict(period and abs(float(period.group(1)) - expected[clock]) < 0.05,
                "%s defined once with period %s ps, expected %.1f" % (clock, period.group(1) if period else "-", expected[clock]))
    case = [line for line in commands if line.startswith("set_case_analysis") and "scan_en" in line]
    verdict(len(case) == 1 and case[0].split()[1] == expected["scan_en"],
            "scan_en held at %s" % (case[0].split()[1] if len(case) == 1 else "no single value"))
    foreign = sorted({line.split()[0] for line in commands if line.split()[0] in ("source", "proc", "set", "foreach", "if")})
    verdict(not foreign, "plain SDC commands only%s" % ("; found: " + ", ".join(foreign) if foreign else ""))

    clocks = {"core_clk", "hclk"}
    signal_inputs = {pin for pin, direction in pins.items() if direction == "INPUT" and pin not in clocks | {"scan_en"}}
    outputs = {pin for pin, direction in pins.items() if direction == "OUTPUT"}
    # the resets are bounded by a maximum delay from the port instead of an input delay
    bounded = set()
    for line in commands:
        if line.startswith("set_max_delay") and "-from" in line:
            bounded |= expand(ports_of(line.split("-from", 1)[1].split("-to")[0]), pins)
    for name in sorted(bounded & signal_inputs):
        print("note: %s is bounded by set_max_delay from the port, not by an input delay" % name)
    signal_inputs -= bounded
    for command, wanted, label in (("set_input_delay", signal_inputs, "inputs"), ("set_output_delay", outputs, "outputs")):
        for bound in ("-max", "-min"):
            lines = [line for line in commands if line.startswith(command) and (bound in line.split() or
                                                                               ("-max" not in line.split() and "-min" not in line.split()))]
            covered = set()
            for line in lines:
                covered |= expand(ports_of(line), pins)
            missing = sorted(wanted - covered)
            verdict(not missing, "%s %s on %d of %d %s%s" % (command, bound, len(wanted & covered), len(wanted), label,
                                                           "; missing: " + ", ".join(missing[:8]) if missing else ""))
    referenced = [line for line in commands if line.startswith(("set_input_delay", "set_output_delay")) and "-reference_pin" in line]
    verdict(referenced, "%d port delays count from a reference register" % len(referenced))
    loads = [line for line in commands if line.startswith("set_load")]
    drivers = [line for line in commands if line.startswith("set_driving_cell")]
    verdict(loads and drivers, "%d set_load and %d set_driving_cell commands" % (len(loads), len(drivers)))
    named = sorted(set(re.findall(r"\[get_lib_cells \{?([^*}\s/]+)/", text)))
    verdict(not named, "library cells named in every corner's library%s" % ("; one library only: " + ", ".join(named) if named else ""))
    print("constraints %s (%s): %d failed" % (args.sdc, args.mode, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
