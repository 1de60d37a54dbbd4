#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")

# FLOW GROUPS
# Cells that the layout flow adds sit at the top of the hierarchy. They are
# grouped by the prefix of the name that each stage gives them.
FLOW_GROUPS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|stage_clock|port_clock|sram_lead|delaybuf|cts)")),
    ("hold buffers", re.compile(r"^hold")),
    ("repair buffers", re.compile(r"^(rebuffer|remap|load_slew|max_length|split|wire|gate_clone|clone)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]


def unit_of(name, master, tile_master):
    if master.startswith("fakeram"):
        return "SRAM macros"
    if master == tile_master:
        return "tiles"
    if "." in name or "/" in name:
        return re.split(r"[./]", name, maxsplit=1)[0]
    for group, pattern in FLOW_GROUPS:
        if pattern.match(name):
            return group
    return "top glue"


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(def_path):
    components = []
    inside = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1].replace("\\", ""), words[2]))
    if not inside:
        sys.exit(f"FAIL unit_table: no COMPONENTS section in {def_path}")
    return components


def read_power(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    if not power:
        sys.exit(f"FAIL unit_table: no instance rows in {path}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile-master", default="attn_tile")
    parser.add_argument("--power", help="instances.tsv of the sign-off power check")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    power = read_power(args.power) if args.power else {}
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    missing_power = 0
    for name, master in read_components(args.def_file):
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"FAIL unit_table: no LEF size for {master}")
        unit = unit_of(name, master, args.tile_master)
        row = rows[unit]
        row[0] += 1
        row[1] += 1 if FLOP.match(master) else 0
        row[2] += sizes[master]
        if power:
            if name in power:
                row[3] += power[name]
            else:
                missing_power += 1
    if missing_power:
        sys.exit(f"FAIL unit_table: {missing_power} cells have no power row")

    total = [0, 0, 0.0, 0.0]
    print("unit\tcells\tflops\tarea_um2\tpower_mw")
    for unit in sorted(rows, key=lambda key: -rows[key][2]):
        cells, flops, area, watts = rows[unit]
        print(f"{unit}\t{cells}\t{flops}\t{area:.1f}\t{watts * 1000:.2f}")
        total = [total[0] + cells, total[1] + flops, total[2] + area, total[3] + watts]
    print(f"total\t{total[0]}\t{total[1]}\t{total[2]:.1f}\t{total[3] * 1000:.2f}")


if __name__ == "__main__":
    main()
