#!/bin/sh
set -e
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
lanes=${KV_UNIT_LANES:-16}
case "$lanes" in
  16) defines=""; out=${KV_UNIT_OUT:-$root/build/kv_rtl/unit} ;;
  32) defines="-DATTN_L32"; out=${KV_UNIT_OUT:-$root/build/kv_rtl/unit_l32} ;;
  *) echo "KV_UNIT_LANES is 16 or 32, not $lanes"; exit 1 ;;
esac
seeds=${*:-"1 2 3 4 5 6 7 8"}
cd "$root"
mkdir -p "$out"

# BUILD
verilator --binary --timing --assert -j 4 -Wno-fatal --x-assign unique --x-initial unique $defines \
  -f tests/unit/kv/files.f --top-module tb_kv -Mdir "$out/obj" >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# SEEDS
status=0
for seed in $seeds; do
  if "$out/obj/Vtb_kv" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 >"$out/seed_$seed.log" 2>&1; then
    grep -h "^seed\|^PASS" "$out/seed_$seed.log"
  else
    grep -h "MISMATCH\|FAIL\|Error\|error" "$out/seed_$seed.log" | head -20
    status=1
  fi
done

# EXACT STEP PERIOD WITHOUT STALL CAUSES
if "$out/obj/Vtb_kv" +seed=1 +ideal=1 >"$out/ideal.log" 2>&1; then
  grep -h "exact period\|fill rate\|^PASS" "$out/ideal.log"
else
  grep -h "MISMATCH\|FAIL" "$out/ideal.log" | head -20
  status=1
fi

# CHECK OF THE RATE CHECK
if "$out/obj/Vtb_kv" +seed=1 +ideal=1 +fill_bar=800 >"$out/fill_bar.log" 2>&1; then
  echo "the ideal run passed a fill bar of 0.80 beats a cycle"
  status=1
else
  echo "fill bar raised to 0.80: failed as it must ($(grep -h "fill rate [0-9]* beats" "$out/fill_bar.log" | sed 's/.*: //'))"
fi

# CHECK OF THE CHECKER
if "$out/obj/Vtb_kv" +seed=1 +wrong_lag=1 >"$out/wrong_lag.log" 2>&1; then
  echo "the bench passed with a wrong V lag expected"
  status=1
else
  echo "wrong V lag expected: failed as it must ($(grep -c MISMATCH "$out/wrong_lag.log") mismatches shown)"
fi
exit $status
