#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(def_path):
    # Macros (SRAMs, tiles) are left out, and so are taps, fillers and decaps,
    # which have no function to trade against leakage.
    cells = 0
    slvt = 0
    inside = False
    for line in pathlib.Path(def_path).open():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(1)
            if "_ASAP7_75t_" not in master or PHYSICAL.match(master):
                continue
            cells += 1
            if master.endswith("_SL"):
                slvt += 1
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("defs", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()

    failed = False
    for entry in args.defs:
        level, _, def_path = entry.partition("=")
        if not pathlib.Path(def_path).is_file():
            print(f"FAIL slvt_share {level}: {def_path} is missing")
            failed = True
            continue
        cells, slvt = count_cells(def_path)
        if cells == 0:
            print(f"FAIL slvt_share {level}: no standard cells in {def_path}")
            failed = True
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt_share {level}: {share:.1f}% SLVT ({slvt} of {cells} cells) in "
              f"{pathlib.Path(def_path).name}, limit {args.limit:.0f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
