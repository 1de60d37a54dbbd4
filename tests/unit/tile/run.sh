#!/bin/sh
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=${TILE_UNIT_OUT:-$root/build/tile_rtl/unit}
seeds=${*:-"1 2 3 4"}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cd "$root"
mkdir -p "$out"
passed=0
failed=0
misses=""

# run NAME BINARY PLUSARGS..: one bench run, counted
run() {
  name=$1
  binary=$2
  shift 2
  if "$binary" "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name: $(grep -h 'result beats checked' "$out/$name.log")"
  else
    failed=$((failed + 1))
    misses="$misses $name"
    echo "FAIL  $name"
    grep -h "MISMATCH\|Error\|Fatal\|passed," "$out/$name.log" | head -8 | sed 's/^/      /'
  fi
}

# VECTORS
# The committed vectors must be what the model writes today.
python3 tests/unit/tile/gen_vectors.py --out "$out/mixed" >/dev/null || exit 1
if ! diff -rq "$out/mixed" tests/unit/tile/vectors >/dev/null; then
  failed=$((failed + 1))
  misses="$misses vectors"
  echo "FAIL  vectors: tests/unit/tile/vectors differ from the model's output"
fi
python3 tests/unit/tile/gen_vectors.py --out "$out/wrong" --corrupt 700 >/dev/null || exit 1
python3 tests/unit/tile/gen_vectors.py --out "$out/single_tokens" --plan single_tokens >/dev/null || exit 1

# BUILDS
# LANES = 16 is built from a copy of the package with that one constant changed.
mkdir -p "$out/lanes16"
sed 's/\(localparam int LANES *= \)32;/\116;/' rtl/attn_pkg.sv >"$out/lanes16/attn_pkg.sv"
sed "s|^rtl/attn_pkg.sv|$out/lanes16/attn_pkg.sv|" tests/unit/tile/tile_tb.f >"$out/lanes16/tile_tb.f"
for lanes in 32 16; do
  list=tests/unit/tile/tile_tb.f
  if [ "$lanes" = 16 ]; then
    list=$out/lanes16/tile_tb.f
  fi
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --top-module tile_tb -Mdir "$out/obj$lanes" -o tile_tb -f "$list" "$cells" \
    >"$out/build$lanes.log" 2>&1 || { tail -20 "$out/build$lanes.log"; exit 1; }
done
bench32=$out/obj32/tile_tb
bench16=$out/obj16/tile_tb

# RUNS
run lanes32_no_stall "$bench32" +vectors="$out/mixed" +stall=0
for seed in $seeds; do
  run lanes32_stall20_seed$seed "$bench32" +vectors="$out/mixed" +stall=20 +verilator+seed+"$seed"
done
run lanes32_stall50 "$bench32" +vectors="$out/mixed" +stall=50 +verilator+seed+7
run lanes32_late_load "$bench32" +vectors="$out/mixed" +stall=30 +late_load=1 +verilator+seed+8
run lanes32_gap5 "$bench32" +vectors="$out/mixed" +stall=30 +gap=5 +verilator+seed+9
run lanes16_no_stall "$bench16" +vectors="$out/mixed" +stall=0
run lanes16_stall30 "$bench16" +vectors="$out/mixed" +stall=30 +late_load=1 +verilator+seed+10

# Steps of one token at the least gap: the result stream needs 150 cycles a
# step against 147, so the drain meets the next step after a few steps.
run lanes32_single_tokens "$bench32" +vectors="$out/single_tokens" +stall=0

# CHECKS OF THE CHECKERS
# expect_fail NAME MESSAGE BINARY PLUSARGS..: a bad input that must fail with MESSAGE
expect_fail() {
  name=$1
  message=$2
  binary=$3
  shift 3
  if "$binary" "$@" >"$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    misses="$misses $name"
    echo "FAIL  $name: passed on a bad input"
  elif grep -q "$message" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name: failed as it must, with \"$message\""
  else
    failed=$((failed + 1))
    misses="$misses $name"
    echo "FAIL  $name: failed without \"$message\""
  fi
}

expect_fail wrong_expected "MISMATCH" "$bench32" +vectors="$out/wrong" +stall=20
expect_fail short_v_lag "before its weight" "$bench32" +vectors="$out/mixed" +stall=20 +vlag=24
expect_fail long_v_lag "queue overflow" "$bench32" +vectors="$out/mixed" +stall=20 +vlag=44
expect_fail short_step_gap "flushed or drained" "$bench32" +vectors="$out/mixed" +stall=20 +gap=-20

if [ -n "$misses" ]; then
  echo "misses:$misses"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
