"""Readers shared by the IR drop reports."""

import csv
import math
import re
from pathlib import Path

# columns of the static solver's voltage file that the reports need
REQUIRED = ("Instance", "X location", "Y location", "Voltage")
GROUNDS = ("VSS", "GND")


class Unreadable(Exception):
    pass


def supply_volts(liberty):
    """Nominal supply of a corner, from its Liberty."""
    try:
        text = Path(liberty).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {liberty}: {error.strerror}")
    match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
    if not match:
        raise Unreadable(f"{liberty}: no nom_voltage")
    return float(match.group(1))


def is_ground(net):
    return net.upper() in GROUNDS


def read_voltages(path):
    """Rows of one net's voltage file as (instance, terminal, x, y, volts)."""
    path = Path(path)
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise Unreadable(f"{path}: empty file")
        header = [name.strip() for name in header]
        missing = [name for name in REQUIRED if name not in header]
        if missing:
            raise Unreadable(f"{path}: unknown format, header {header} lacks {missing}")
        column = {name: header.index(name) for name in header}
        rows = []
        for number, fields in enumerate(reader, start=2):
            if not fields:
                continue
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            try:
                x, y, volts = (float(fields[column[name]]) for name in REQUIRED[1:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line {','.join(fields)!r}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path}:{number}: not a number in {','.join(fields)!r}")
            terminal = fields[column["Terminal"]].strip() if "Terminal" in column else ""
            rows.append((fields[column["Instance"]].strip().replace("\\", ""), terminal, x, y, volts))
    if not rows:
        raise Unreadable(f"{path}: no voltages")
    return rows


def drop_volts(net, volts, supply):
    return volts if is_ground(net) else supply - volts


def worst(net, rows, supply, instances=None):
    """Largest drop on a net, over all rows or over the given instances: (volts, row)."""
    chosen = [row for row in rows if instances is None or row[0] in instances]
    if not chosen:
        return None
    return max(((drop_volts(net, row[4], supply), row) for row in chosen), key=lambda item: item[0])


def voltage_files(folder, nets):
    folder = Path(folder)
    if not folder.is_dir():
        raise Unreadable(f"no folder {folder}")
    files = {}
    for net in nets:
        path = folder / f"{net}.voltage.csv"
        if not path.is_file():
            raise Unreadable(f"missing {path}")
        files[net] = path
    return files


def print_drops(results, supply, limit):
    """Print each rail's worst drop against the limit in percent; return the number that fail."""
    failed = 0
    for net, path, drop, row in results:
        share = 100.0 * drop / supply
        verdict = "PASS" if share <= limit else "FAIL"
        failed += verdict == "FAIL"
        instance, terminal, x, y, _ = row
        print(f"{net:<5} {1e3 * drop:8.3f} mV {share:6.3f}%  at {instance}/{terminal or '?'} ({x:g}, {y:g})  {path}  {verdict}")
    return failed


def open_table(path):
    """A tab-separated table and its header row."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    return stream
