#!/bin/sh
# Four-state power-up check of the stream units under Icarus
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/stream/tb_stream_power_up
mkdir -p "$work"

iverilog -g2012 -gno-assertions -o "$work/sim.vvp" \
  "$root/rtl/harissa_pkg.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/sync_2ff.sv" "$root/rtl/async_fifo.sv" "$root/rtl/reset_handshake.sv" \
  "$root/rtl/stream_ingress.sv" "$root/rtl/pix_egress.sv" "$root/rtl/stream_if.sv" \
  "$root/rtl/output_packer.sv" "$root/rtl/macro_models/fakeram_256x64.sv" "$root/rtl/sram_256x64.sv" \
  "$root/rtl/alpha_gradient_loop.sv" "$root/rtl/alpha_unfilter.sv" \
  "$root/tb/unit/stream/tb_stream_power_up.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo FAIL; exit 1; }

vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || true
grep -E "^(PASS|FAIL)" "$work/run.log"
if grep -q "^PASS" "$work/run.log"; then echo PASS; else echo FAIL; exit 1; fi
