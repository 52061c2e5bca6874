#!/bin/sh
# Builds tb_alpha_unfilter and runs it on the Python cross-check cases of several seeds
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/stream/tb_alpha_unfilter
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_alpha_unfilter -Mdir "$work" -o sim \
  "$root/rtl/harissa_pkg.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/macro_models/fakeram_256x64.sv" "$root/rtl/sram_256x64.sv" \
  "$root/rtl/alpha_gradient_loop.sv" "$root/rtl/alpha_unfilter.sv" \
  "$root/tb/unit/stream/tb_alpha_unfilter.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo FAIL; exit 1; }

status=PASS
for seed in 1 2 3; do
  python3 "$root/tb/unit/stream/alpha_expect.py" "$work/cases_$seed" --seed $seed
  "$work/sim" +cases="$work/cases_$seed" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$work/run_$seed.log" 2>&1 || true
  grep -E "^(ERROR|PASS|FAIL|[0-9]+ cases)" "$work/run_$seed.log" | head -n 12
  grep -q "^PASS" "$work/run_$seed.log" || status=FAIL
done
echo $status
[ "$status" = PASS ]
