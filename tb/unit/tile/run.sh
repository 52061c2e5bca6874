#!/bin/sh
# Tile store unit bench over several seeds, and one run that must fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${TILE_BUILD:-$root/build/tile}
mkdir -p "$build"
export TMPDIR=/tmp

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tile_store_tb \
  -Mdir "$build/obj" -o tile_store_tb \
  "$root/rtl/macro_models/fakeram7_64x256.sv" "$root/rtl/sram_64x256.sv" "$root/rtl/tile_store.sv" \
  "$root/tb/unit/tile/tile_store_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; echo FAIL; exit 1; }

status=0
for seed in 1 2 3 4; do
  log=$build/seed$seed.log
  "$build/obj/tile_store_tb" +seed=$seed +verilator+seed+$seed > "$log" 2>&1
  code=$?
  echo "seed $seed:"
  grep -E "^(directed|grants|reads|reset:|ERROR|PASS|FAIL)" "$log" | head -n 12 | sed 's/^/  /'
  if [ $code -ne 0 ] || ! grep -q "^PASS" "$log"; then status=1; fi
done

# negative run: data expected one cycle after the grant
log=$build/negative.log
"$build/obj/tile_store_tb" +seed=1 +expect_latency=1 > "$log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "^FAIL" "$log"; then
  echo "negative run (+expect_latency=1) failed as expected: $(grep -c '^ERROR' "$log") errors shown, $(grep '^FAIL' "$log")"
else
  echo "negative run (+expect_latency=1) did not fail"
  status=1
fi

if [ $status -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit $status
