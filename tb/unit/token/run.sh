#!/bin/sh
# Unit benches of the bin decoder and the token decoder against the reference model
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/token}
mkdir -p "$build"
export TMPDIR=/tmp

rtl="$root/rtl/harissa_pkg.sv $root/rtl/sram_128x64.sv $root/rtl/macro_models/fakeram7_128x64.sv
     $root/rtl/clock_gate.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv $root/rtl/carry_save_tree.sv
     $root/rtl/bin_decoder.sv $root/rtl/token_byte_buffer.sv $root/rtl/coef_fifo.sv
     $root/rtl/dequantiser.sv $root/rtl/token_decoder.sv"

verilator --binary -j 2 -Wno-fatal -Wno-WIDTH -Wno-lint --top-module bin_decoder_tb \
  "$here/bin_decoder_tb.sv" "$root/rtl/carry_save_tree.sv" "$root/rtl/bin_decoder.sv" \
  -Mdir "$build/obj_bin" -o bin_tb > "$build/build_bin.log" 2>&1
verilator --binary -j 2 -Wno-fatal -Wno-WIDTH -Wno-lint --timing --assert --top-module token_decoder_tb \
  $rtl "$here/token_decoder_tb.sv" -Mdir "$build/obj_tok" -o tok_tb > "$build/build_tok.log" 2>&1

status=PASS
for case in plimit_64x48 noise_48x32_q20 parts8_256x144; do
  python3 "$here/gen_token_vectors.py" "$root/tests/cases/$case.webp" --bins "$build/$case.bins" > /dev/null
  result=$("$build/obj_bin/bin_tb" +vectors="$build/$case.bins" | grep -E "^(bins|PASS|FAIL)" | tr '\n' ' ')
  echo "bin_decoder $case: $result"
  case "$result" in *PASS*) ;; *) status=FAIL ;; esac
done

for case in plimit_64x48 mixed_16x48 mixed_64x64_seg4 parts2_32x48 parts4_48x80 parts8_16x160 \
            parts8_256x144 wide_2048x32_bpred workload_256x64_alpha skip_128x64 skip_mixed_128x64 \
            warn_short_tokens unused0_48x16 unused1_48x16 used0_32x32 used1_32x32 mid0_32x64 \
            skiprow0_64x32; do
  python3 "$here/gen_token_vectors.py" "$root/tests/cases/$case.webp" --frame "$build/$case.frame" > /dev/null
  result=$("$build/obj_tok/tok_tb" +vectors="$build/$case.frame" +latency=80 | grep -E "^(MBs|PASS|FAIL)" | tr '\n' ' ')
  echo "token_decoder $case: $result"
  case "$result" in *PASS*) ;; *) status=FAIL ;; esac
done

for case in plimit_64x48 parts4_48x80 mid0_32x64 used1_32x32; do
  result=$("$build/obj_tok/tok_tb" +vectors="$build/$case.frame" +latency=30 +stall=64 +seed=7 | grep -E "^(MBs|PASS|FAIL)" | tr '\n' ' ')
  echo "token_decoder $case with stalls: $result"
  case "$result" in *PASS*) ;; *) status=FAIL ;; esac
done

echo $status
[ "$status" = PASS ]
