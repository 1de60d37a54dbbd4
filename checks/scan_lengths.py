#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHAIN = re.compile(r"^chain (\d+) .* length (\d+) ")


def read_lengths(path):
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = CHAIN.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        sys.exit(f"FAIL scan_lengths: {path} does not list chains 0 to N")
    return [lengths[index] for index in range(len(lengths))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("report")
    parser.add_argument("--tile-report")
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()

    # Tile h carries its own chains as top chains N + 10h and on, after the
    # top's own N chains.
    lengths = read_lengths(args.report)
    if args.tile_report:
        lengths += read_lengths(args.tile_report) * args.tiles
    pathlib.Path(args.output).write_text("".join(f"{length:x}\n" for length in lengths))
    print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
