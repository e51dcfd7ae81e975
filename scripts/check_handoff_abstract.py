"""A block's LEF abstract against its GDS: outline, every pin shape and label, the supply pins
by layer, the obstructions, and the cells that the GDS holds below the top."""

import argparse
import re
import sys

import klayout.db as db


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("ERROR cannot read %s: %s" % (path, error))
    found = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not found:
        sys.exit("ERROR %s has no macro %s" % (path, macro))
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit("ERROR macro %s in %s has no SIZE" % (macro, path))
    pins = {}
    for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", body, re.M | re.S):
        name, content, end = pin.groups()
        if end != name:
            sys.exit("ERROR pin %s in %s ends as %s" % (name, path, end))
        use = re.search(r"^\s*USE\s+(\w+)", content, re.M)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": shapes_by_layer(content, path, name)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_by_layer(obstruction.group(1), path, "OBS") if obstruction else {}
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes_by_layer(content, path, owner):
    layers = {}
    layer = None
    for line in content.splitlines():
        line = line.strip()
        if line.startswith("LAYER"):
            layer = line.split()[1]
            layers.setdefault(layer, [])
        elif line.startswith("RECT"):
            numbers = line.replace(";", " ").split()[1:]
            if layer is None or len(numbers) != 4:
                sys.exit("ERROR %s, %s: unparsed line %r" % (path, owner, line))
            layers[layer].append(tuple(float(number) for number in numbers))
        elif line.startswith(("POLYGON", "VIA")):
            sys.exit("ERROR %s, %s: %s shapes are not read by this check" % (path, owner, line.split()[0]))
    return layers


def layer_map(tech):
    text = open(tech).read()
    mapping = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        mapping[name] = (int(layer), int(datatype))
    if "DIEAREA" not in mapping:
        sys.exit("ERROR no layer map with DIEAREA in %s" % tech)
    return mapping


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech", default="/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--instances", nargs="*", default=[], help="CELL=COUNT placed in the top cell")
    parser.add_argument("--abstract", nargs="*", default=[], help="CELL=LEF, a cell that holds only its abstract")
    parser.add_argument("--empty", default="", help="pattern of cells allowed to be empty")
    args = parser.parse_args()

    size, pins, obstructions = read_lef(args.lef, args.cell)
    mapping = layer_map(args.tech)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit("ERROR cannot read %s: %s" % (args.gds, error))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        sys.exit("ERROR %s has top cells %s, not %s" % (args.gds, tops, args.cell))
    top = layout.cell(args.cell)
    dbu = layout.dbu
    failed = 0

    def verdict(ok, text):
        nonlocal failed
        print("%s %s" % ("PASS" if ok else "FAIL", text))
        failed += 0 if ok else 1

    def index(name):
        if name not in mapping:
            sys.exit("ERROR layer %s is not in the layer map" % name)
        return layout.find_layer(*mapping[name])

    # the top cell's own shapes, since pins, straps and routing are drawn there
    def region(cell, name):
        found = index(name)
        return db.Region(cell.shapes(found)) if found is not None else db.Region()

    def box(rect):
        return db.Box(*(round(value / dbu) for value in rect))

    # outline
    outline = region(top, "DIEAREA").bbox()
    expected = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    verdict(outline == expected, "outline %s um in the GDS, SIZE %.3f BY %.3f in the LEF"
            % (outline.to_dtype(dbu) if not outline.empty() else "missing", *size))
    verdict(expected.contains(top.bbox().p1) and expected.contains(top.bbox().p2),
            "every shape of %s inside the outline (bounding box %s um)" % (args.cell, top.bbox().to_dtype(dbu)))

    # signal pins: a pin shape over every LEF rectangle, and the pin's label inside one of them
    labels = {}
    for name in mapping:
        if name.endswith(".LABEL"):
            found = index(name)
            if found is None:
                continue
            for shape in top.shapes(found).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name[:-6], shape.text.trans.disp))
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    regions = {}
    bad_shapes = []
    bad_labels = []
    for name, pin in sorted(signal.items()):
        for layer, rects in pin["rects"].items():
            if layer not in regions:
                regions[layer] = region(top, layer + ".PIN")
            for rect in rects:
                if not (db.Region(box(rect)) - regions[layer]).is_empty():
                    bad_shapes.append("%s %s %s" % (name, layer, rect))
        inside = [layer for layer, point in labels.get(name, [])
                  if any(box(rect).contains(point) for rect in pin["rects"].get(layer, []))]
        if not inside:
            bad_labels.append(name)
    verdict(not bad_shapes, "%d signal pins with a GDS pin shape over each LEF rectangle%s"
            % (len(signal), "; uncovered: " + ", ".join(bad_shapes[:10]) if bad_shapes else ""))
    verdict(not bad_labels, "%d signal pins labelled inside their shape%s"
            % (len(signal), "; not: " + ", ".join(bad_labels[:10]) if bad_labels else ""))
    extra = sorted(set(labels) - set(pins))
    verdict(not extra, "every label of the GDS top cell is a LEF pin%s" % ("; extra: " + ", ".join(extra[:10]) if extra else ""))

    # supply pins, on the drawn metal of the grid
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        verdict(pin is not None and pin["use"] == use, "supply pin %s with USE %s" % (name, use))
        if pin is None:
            continue
        for layer in args.supply_layers:
            rects = pin["rects"].get(layer, [])
            metal = region(top, layer) + region(top, layer + ".PIN")
            wanted = db.Region([box(rect) for rect in rects])
            missing = wanted - metal
            uncovered = [rect for rect in rects if not missing.interacting(db.Region(box(rect))).is_empty()]
            verdict(rects and not uncovered, "%s: %d rectangles on %s, %d without metal under them in the GDS"
                    % (name, len(rects), layer, len(uncovered)))

    # obstructions on every metal that the GDS draws in the top cell
    drawn = sorted(name for name in mapping if re.fullmatch(r"M\d", name) and not region(top, name).is_empty())
    missing = [name for name in drawn if name not in obstructions]
    verdict(obstructions and not missing, "obstructions on %s%s" % (", ".join(sorted(obstructions)) or "no layer",
                                                                   "; drawn but not obstructed: " + ", ".join(missing) if missing else ""))

    # cells below the top
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    for item in args.instances:
        name, count = item.split("=")
        verdict(counts.get(name, 0) == int(count), "%s placed %d times, expected %s" % (name, counts.get(name, 0), count))
    abstracts = dict(item.split("=") for item in args.abstract)
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty() or cell.name in abstracts:
            continue
        empty.append(cell.name)
    disallowed = [name for name in empty if not (args.empty and re.fullmatch(args.empty, name))]
    verdict(not disallowed, "no empty cell but %s%s" % (args.empty or "none",
                                                     "; empty: " + ", ".join(sorted(disallowed)) if disallowed else ""))
    for name in sorted(set(empty) - set(disallowed)):
        print("note: %s is an empty cell, to be replaced by its own layout" % name)
    for name, lef in abstracts.items():
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            verdict(False, "%s holds its abstract" % name)
            continue
        abstract_size, abstract_pins, _ = read_lef(lef, name)
        outline = region(cell, "DIEAREA").bbox()
        names = set()
        for layer in {layer for pin in abstract_pins.values() for layer in pin["rects"]}:
            found = index(layer + ".LABEL")
            if found is not None:
                names |= {shape.text_string for shape in cell.shapes(found).each() if shape.is_text()}
        wanted = {pin for pin, content in abstract_pins.items() if content["use"] not in ("POWER", "GROUND")}
        verdict(outline == db.Box(0, 0, round(abstract_size[0] / dbu), round(abstract_size[1] / dbu)) and wanted <= names,
                "%s holds its abstract: outline %s um, %d of %d signal pins labelled"
                % (name, outline.to_dtype(dbu), len(wanted & names), len(wanted)))

    print("abstract of %s against %s: %d failed" % (args.cell, args.gds, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
