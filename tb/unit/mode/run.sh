#!/bin/sh
# Mode parser unit bench: record checks against the reference model and cycles per MB
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${MODE_BUILD:-$ROOT/build/mode}
mkdir -p "$BUILD"
export TMPDIR=/tmp

SOURCES="$ROOT/rtl/harissa_pkg.sv $ROOT/rtl/carry_save_tree.sv $ROOT/rtl/partition_bool_decoder.sv
  $ROOT/rtl/mode_tree_rom.sv $ROOT/rtl/bmode_prob_rom.sv $ROOT/rtl/mode_parser.sv $ROOT/rtl/mode_fifo.sv
  $ROOT/tb/unit/mode/mode_parser_tb.sv"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module mode_parser_tb \
  -Mdir "$BUILD/obj" -o mode_parser_tb $SOURCES > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; echo FAIL; exit 1; }

# The budget is 512/LANES cycles per MB at LANES = 4, here with every MB at
# 119 mode bins. Stall levels 1 to 3 starve the bytes, take the above-context
# port for the token decoder and hold the FIFO output, each a quarter of the
# cycles per level.
status=0
while read -r section cols rows seed stall restart budget; do
  name=${section}_${cols}x${rows}_${seed}
  python3 "$ROOT/tb/unit/mode/gen_mode_case.py" "$section" "$cols" "$rows" "$seed" "$BUILD/$name" \
    > "$BUILD/$name.gen.log" 2>&1 || { echo "FAIL $name: generator"; cat "$BUILD/$name.gen.log"; status=1; continue; }
  log=$BUILD/$name.stall$stall.log
  "$BUILD/obj/mode_parser_tb" +case="$BUILD/$name" +stall="$stall" +restart="$restart" +budget="$budget" \
    +verilator+seed+$seed > "$log" 2>&1
  echo "$(cat "$BUILD/$name.gen.log"), stall $stall:"
  grep -E "^(FIGURE|ERROR|PASS|FAIL)" "$log" | head -6 | sed 's/^/  /'
  grep -q "^PASS" "$log" || status=1
done <<'CASES'
hu 8 4 1 0 0 128
hu 16 3 2 0 0 128
hu 128 2 3 0 0 128
hu 1 6 4 0 0 128
hu 2 5 5 0 0 128
hu 8 4 6 1 13 0
random 8 4 11 0 0 128
random 8 4 12 1 9 0
random 1 9 13 1 4 0
random 2 7 14 1 0 0
random 3 1 15 1 0 0
random 128 3 16 1 200 0
random 17 11 17 1 50 0
random 5 6 18 0 0 128
random 6 5 19 1 0 0
random 4 4 20 1 0 0
hu 3 4 21 3 5 0
random 2 9 22 3 7 0
random 1 5 23 3 0 0
random 9 6 24 2 30 0
CASES

if [ $status -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit $status
