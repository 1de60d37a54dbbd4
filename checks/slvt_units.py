#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP)")
NETLIST_CELL = re.compile(r"^\s+(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\($")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|stage_clock|port_clock|sram_lead|delaybuf|cts)")
FLOW_PREFIX = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)")
NETLIST_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
NETLIST_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CONE_END = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|TIE|fakeram|attn_tile)")


def is_slvt(master):
    return master.endswith("_ASAP7_75t_SL")


def unit_of(name):
    # Cells of the RTL keep the path of their unit. Cells that the layout
    # flow adds sit at the top, named by the step that made them.
    if "." in name or "/" in name:
        return re.split(r"[./]", name, maxsplit=1)[0]
    if CLOCK_TREE.match(name):
        return "clock tree"
    match = FLOW_PREFIX.match(name)
    return match.group(1) if match else "top glue"


def read_def(path):
    cells = {}
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                master = words[2]
                if "_ASAP7_75t_" in master and not PHYSICAL.match(master):
                    cells[words[1].replace("\\", "")] = master
    if not cells:
        sys.exit(f"FAIL slvt_units: no standard cells in {path}")
    return cells


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = NETLIST_CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                cells[match.group(2).replace("\\", "")] = match.group(1)
    if not cells:
        sys.exit(f"FAIL slvt_units: no standard cells in {path}")
    return cells


def enable_cones(path):
    # Cells in the logic that feeds the enable pins of clock gates, traced back
    # to flops, macros and ports.
    cells = {}
    driver = {}
    text = pathlib.Path(path).read_text()
    for match in NETLIST_INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in NETLIST_PIN.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    nets = [pins["ENA"] for master, pins in cells.values() if master.startswith("ICG") and "ENA" in pins]
    if not nets:
        sys.exit(f"FAIL slvt_units: no clock gate enables in {path}")
    cone = set()
    while nets:
        name = driver.get(nets.pop())
        if name is None or name in cone or CONE_END.match(cells[name][0]):
            continue
        cone.add(name)
        nets += [net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS]
    return cone


def read_leakage(path):
    leakage = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if "leakage_w" not in (reader.fieldnames or []):
            sys.exit(f"FAIL slvt_units: {path} has no leakage_w column")
        for row in reader:
            leakage[row["instance"].replace("\\", "")] = float(row["leakage_w"])
    if not leakage:
        sys.exit(f"FAIL slvt_units: no instance rows in {path}")
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--power", help="per-instance power table with a leakage_w column")
    parser.add_argument("--routed-netlist", help="netlist of the final layout, for the clock gate enable cones")
    parser.add_argument("stages", nargs="+", metavar="STAGE=DEF", help="layout stages in flow order, last is the final layout")
    args = parser.parse_args()

    for entry in args.stages:
        if not pathlib.Path(entry.partition("=")[2]).is_file():
            sys.exit(f"FAIL slvt_units: {entry} is missing")

    # ORIGIN OF EACH FINAL SLVT CELL
    # A cell counts for the step after which it is SLVT up to the end. One
    # that left SLVT and came back counts for its return.
    stages = [("synthesis", read_netlist(args.netlist))]
    stages += [(entry.partition("=")[0], read_def(entry.partition("=")[2])) for entry in args.stages]
    final_name, final = stages[-1]
    origin = {}
    for name, master in final.items():
        if not is_slvt(master):
            continue
        for stage, cells in reversed(stages):
            if not is_slvt(cells.get(name, "")):
                break
            origin[name] = stage

    leakage = read_leakage(args.power) if args.power else {}
    if leakage:
        missing = [name for name in final if name not in leakage]
        if missing:
            sys.exit(f"FAIL slvt_units: {len(missing)} cells of {final_name} have no power row, such as {missing[0]}")

    cone = enable_cones(args.routed_netlist) if args.routed_netlist else set()
    missing = [name for name in cone if name not in final]
    if missing:
        sys.exit(f"FAIL slvt_units: {len(missing)} enable cone cells are not in {final_name}, such as {missing[0]}")

    # TABLE BY UNIT
    stage_names = [stage for stage, _ in stages]
    rows = collections.defaultdict(lambda: {"cells": 0, "slvt": 0, "synth_cells": 0, "synth_slvt": 0,
                                            "leak_all": 0.0, "leak_slvt": 0.0, "cone_slvt": 0,
                                            "origin": collections.Counter()})
    for name, master in stages[0][1].items():
        row = rows[unit_of(name)]
        row["synth_cells"] += 1
        row["synth_slvt"] += is_slvt(master)
    for name, master in final.items():
        row = rows[unit_of(name)]
        row["cells"] += 1
        row["leak_all"] += leakage.get(name, 0.0)
        if is_slvt(master):
            row["slvt"] += 1
            row["leak_slvt"] += leakage.get(name, 0.0)
            row["origin"][origin[name]] += 1
            row["cone_slvt"] += name in cone

    header = ["unit", "cells", "slvt", "share_pct", "synth_cells", "synth_slvt", "synth_share_pct",
              "slvt_leak_uw", "all_leak_uw", "slvt_in_enable_cones"] + [f"slvt_from_{stage}" for stage in stage_names]
    print("\t".join(header))
    total = collections.Counter()
    for unit in sorted(rows, key=lambda key: -rows[key]["slvt"]):
        row = rows[unit]
        share = 100.0 * row["slvt"] / row["cells"] if row["cells"] else 0.0
        synth_share = 100.0 * row["synth_slvt"] / row["synth_cells"] if row["synth_cells"] else 0.0
        fields = [unit, row["cells"], row["slvt"], f"{share:.1f}", row["synth_cells"], row["synth_slvt"],
                  f"{synth_share:.1f}", f"{row['leak_slvt'] * 1e6:.2f}", f"{row['leak_all'] * 1e6:.2f}", row["cone_slvt"]]
        fields += [row["origin"][stage] for stage in stage_names]
        print("\t".join(str(field) for field in fields))
        for key in ("cells", "slvt", "synth_cells", "synth_slvt", "leak_all", "leak_slvt", "cone_slvt"):
            total[key] += row[key]
        for stage in stage_names:
            total[stage] += row["origin"][stage]
    fields = ["total", total["cells"], total["slvt"], f"{100.0 * total['slvt'] / total['cells']:.1f}",
              total["synth_cells"], total["synth_slvt"], f"{100.0 * total['synth_slvt'] / total['synth_cells']:.1f}",
              f"{total['leak_slvt'] * 1e6:.2f}", f"{total['leak_all'] * 1e6:.2f}", total["cone_slvt"]]
    fields += [total[stage] for stage in stage_names]
    print("\t".join(str(field) for field in fields))


if __name__ == "__main__":
    main()
