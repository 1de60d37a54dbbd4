#!/usr/bin/env python3
import argparse
import pathlib
import re

FLAVOURS = ("R", "L", "SL")
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for name in KIT_FILES:
        text = (args.model_dir / name).read_text()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(block_name, match.group(0))

    # The kit ships RVT models only. The LVT and SLVT cells have the same
    # function and pins, so each model is repeated under their names.
    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives.values()
    for flavour in FLAVOURS:
        for text in modules.values():
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{len(modules)} cell models in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
