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
# The package's width is built as it stands, and the other width from a copy of
# the package with that one constant changed.
lanes=$(sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/attn_pkg.sv)
case "$lanes" in
  16) other=32 ;;
  32) other=16 ;;
  *) echo "FAIL  builds: rtl/attn_pkg.sv sets no LANES of 16 or 32"; exit 1 ;;
esac
mkdir -p "$out/lanes$other"
sed "s/\(localparam int LANES *= \)$lanes;/\1$other;/" rtl/attn_pkg.sv >"$out/lanes$other/attn_pkg.sv"
if cmp -s rtl/attn_pkg.sv "$out/lanes$other/attn_pkg.sv"; then
  echo "FAIL  builds: the copy of the package for $other lanes is unchanged"
  exit 1
fi
sed "s|^rtl/attn_pkg.sv|$out/lanes$other/attn_pkg.sv|" tests/unit/tile/tile_tb.f >"$out/lanes$other/tile_tb.f"
for width in $lanes $other; do
  list=tests/unit/tile/tile_tb.f
  if [ "$width" = "$other" ]; then
    list=$out/lanes$other/tile_tb.f
  fi
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --top-module tile_tb -Mdir "$out/obj$width" -o tile_tb -f "$list" "$cells" \
    >"$out/build$width.log" 2>&1 || { tail -20 "$out/build$width.log"; exit 1; }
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
# step, and the schedule gives it TOKEN_BEATS + 150.
run lanes32_single_tokens "$bench32" +vectors="$out/single_tokens" +stall=0

# V LAG
# The ends of the range that the tile takes. At 32 lanes the shortest lag also
# shortens the step period of this schedule below the drain, so that run adds
# to the step gap.
run lanes16_v_lag29 "$bench16" +vectors="$out/mixed" +stall=20 +vlag=29 +verilator+seed+11
run lanes16_v_lag59 "$bench16" +vectors="$out/mixed" +stall=20 +vlag=59 +verilator+seed+12
run lanes32_v_lag25 "$bench32" +vectors="$out/mixed" +stall=20 +vlag=25 +gap=7 +verilator+seed+13
run lanes32_v_lag39 "$bench32" +vectors="$out/mixed" +stall=20 +vlag=39 +verilator+seed+14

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
expect_fail short_v_lag "before its weight" "$bench16" +vectors="$out/mixed" +stall=20 +vlag=28
expect_fail long_v_lag "queue overflow" "$bench16" +vectors="$out/mixed" +stall=20 +vlag=60
expect_fail lanes32_short_v_lag "before its weight" "$bench32" +vectors="$out/mixed" +stall=20 +vlag=24 +gap=8
expect_fail lanes32_long_v_lag "queue overflow" "$bench32" +vectors="$out/mixed" +stall=20 +vlag=40
expect_fail short_step_gap "flushed or drained" "$bench32" +vectors="$out/mixed" +stall=20 +gap=-20

# A query load two beats short leaves the tile's load count at 6 of 8, so
# the tile must report the step's first K beat.
expect_fail short_query_load "before the query load is complete" "$bench16" +vectors="$out/mixed" +stall=20 +load_beats=6

if [ -n "$misses" ]; then
  echo "misses:$misses"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
