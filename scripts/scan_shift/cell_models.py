#!/usr/bin/env python3
"""Writes the kit's RVT cell models once more for the LVT and SLVT names, at run time, outside the repository."""

import argparse
import re
import sys
from pathlib import Path

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        print(f"ERROR expected the five RVT model files in {args.kit}, found {len(sources)}")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listing = [str(path) for path in sources]
    for suffix in ("L", "SL"):
        modules = 0
        text = []
        for path in sources:
            # the user-defined primitives stay in the RVT files, which are read as well
            body = PRIMITIVE.sub("", path.read_text())
            body, count = MODULE.subn(rf"\1_ASAP7_75t_{suffix}", body)
            modules += count
            text.append(body)
        if modules == 0:
            print(f"ERROR no RVT modules renamed for {suffix}")
            return 1
        target = out / f"asap7sc7p5t_cells_{suffix}.v"
        target.write_text("".join(text))
        listing.append(str(target))
        print(f"{target}: {modules} modules")
    (out / "cells.f").write_text("\n".join(listing) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
