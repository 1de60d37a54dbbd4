#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The floorplan check measures both figures. Its results are taken from its
# log, so that the two never disagree.
FIGURES = (
    ("tile_utilization", "tile", "utilization"),
    ("tile_channels", "top", "channels"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_log")
    parser.add_argument("top_log")
    args = parser.parse_args()
    logs = {"tile": pathlib.Path(args.tile_log), "top": pathlib.Path(args.top_log)}

    failed = False
    for figure, level, check in FIGURES:
        log = logs[level]
        if not log.is_file():
            print(f"FAIL {figure}: {log} is missing, run the floorplan check first")
            failed = True
            continue
        found = re.search(rf"^(PASS|FAIL) {check}: (.*)$", log.read_text(), re.M)
        if not found:
            print(f"FAIL {figure}: {log} has no result of the {check} check")
            failed = True
            continue
        print(f"{found.group(1)} {figure}: {found.group(2)}")
        failed |= found.group(1) == "FAIL"
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
