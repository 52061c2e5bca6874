#!/bin/sh
# Builds and runs tb_stream_if over several seeds and fabric clock periods
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/stream/tb_stream_if
mkdir -p "$work"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_stream_if -Mdir "$work" -o sim \
  "$root/rtl/harissa_pkg.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/sync_2ff.sv" "$root/rtl/async_fifo.sv" "$root/rtl/reset_handshake.sv" \
  "$root/rtl/stream_ingress.sv" "$root/rtl/pix_egress.sv" "$root/rtl/stream_if.sv" \
  "$root/tb/unit/stream/tb_stream_if.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo FAIL; exit 1; }

status=PASS
for run in "1 1000" "2 997" "3 1013" "4 1000" "5 1250" "6 1100"; do
  set -- $run
  "$work/sim" +seed=$1 +fabric_half=$2 +verilator+seed+$1 +verilator+rand+reset+2 > "$work/run_$1.log" 2>&1 || true
  grep -E "^(ERROR|PASS|FAIL|cmp packets)" "$work/run_$1.log" | head -n 12
  grep -q "^PASS" "$work/run_$1.log" || status=FAIL
done
echo $status
[ "$status" = PASS ]
