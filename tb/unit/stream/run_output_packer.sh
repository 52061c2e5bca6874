#!/bin/sh
# Builds and runs tb_output_packer over several seeds
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/stream/tb_output_packer
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_output_packer -Mdir "$work" -o sim \
  "$root/rtl/harissa_pkg.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/output_packer.sv" "$root/tb/unit/stream/tb_output_packer.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo FAIL; exit 1; }

status=PASS
for seed in 1 2 3 4; do
  "$work/sim" +verilator+seed+$seed +verilator+rand+reset+2 > "$work/run_$seed.log" 2>&1 || true
  grep -E "^(ERROR|MB step|PASS|FAIL)" "$work/run_$seed.log" | head -n 12
  grep -q "^PASS" "$work/run_$seed.log" || status=FAIL
done
echo $status
[ "$status" = PASS ]
