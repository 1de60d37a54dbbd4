import json
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_JSON = ROOT / "design.json"
TILE_JSON = ROOT / "designs" / "attn_tile.json"
BENCH_LIST = ROOT / "tb" / "bench.f"

# The 32-lane derivative builds the same sources under its own names.
DERIVATIVE = "ATTN_L32"
DERIVATIVE_JSONS = {TOP_JSON: ROOT / "designs" / "colmar_attn_l32.json",
                    TILE_JSON: ROOT / "designs" / "attn_tile_l32.json"}
DERIVATIVE_NAMES = {"colmar_attn": "colmar_attn_l32", "attn_tile": "attn_tile_l32"}
DEFAULT_BENCH = ["tb/colmar_attn_tb.sv"]


def folder(name):
    # Packages go first, because the simulator must see a package before its import.
    files = sorted((ROOT / name).glob("*.sv"), key=lambda path: (not path.stem.endswith("_pkg"), path.name))
    return [str(path.relative_to(ROOT)) for path in files]


def bench_list():
    # The bench's own list also names the RTL, which the design lists already, and
    # the simulator's macro and cell models, which sign-off brings itself.
    if not BENCH_LIST.exists():
        return DEFAULT_BENCH, []
    files, include = [], []
    for line in BENCH_LIST.read_text().splitlines():
        line = line.split("//")[0].split("#")[0]
        for word in shlex.split(line):
            if word.startswith("+incdir+"):
                include += [part for part in word[len("+incdir+"):].split("+") if part]
            elif not word.startswith(("-", "+", "rtl/", "tb/model_")):
                files.append(word)
    return files, include


def derivative(design):
    # Same files and runs, with the define that selects 32 lanes and the derivative's names.
    design = json.loads(json.dumps(design))
    design["top"] = DERIVATIVE_NAMES[design["top"]]
    design["defines"] = {DERIVATIVE: "1"}
    design["macros"] = [DERIVATIVE_NAMES.get(name, name) for name in design["macros"]]
    design["goal"] = {"figure": "bench_token_cycles", "claimed": None}
    return design


def main(check):
    package = ["rtl/attn_pkg.sv"]
    library = folder("rtl/lib")
    memories = [name for name in library if Path(name).name.startswith("attn_sram_")]
    tile = folder("rtl/tile")
    top = folder("rtl/top")
    bench_files, bench_include = bench_list()

    wanted = {
        TOP_JSON: {"files": package + library + tile + top,
                   "bench": {"files": bench_files, "inc": bench_include}},
        TILE_JSON: {"files": package + [name for name in library if name not in memories] + tile,
                    "bench": {"files": memories + top + bench_files, "inc": bench_include}},
    }

    stale = []
    for path, lists in wanted.items():
        design = json.loads(path.read_text())
        design["files"] = lists["files"]
        design["bench"].update(lists["bench"])
        texts = {path: json.dumps(design, indent=2) + "\n",
                 DERIVATIVE_JSONS[path]: json.dumps(derivative(design), indent=2) + "\n"}
        for target, text in texts.items():
            if not target.exists() or text != target.read_text():
                stale.append(str(target.relative_to(ROOT)))
                if not check:
                    target.write_text(text)
    if check and stale:
        sys.exit("file lists are out of date in %s: run make lists" % ", ".join(stale))


if __name__ == "__main__":
    main("--check" in sys.argv[1:])
