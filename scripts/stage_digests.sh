#!/usr/bin/env bash
# sha256 of the synthesized netlist and of a DEF written from each stage's database
set -uo pipefail

flow_dir=${1:?flow folder}
out=${2:?output file}
threads=${FLOW_THREADS:?FLOW_THREADS of the build}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# machine
model=$(sed -n 's/^model name\s*: //p' /proc/cpuinfo | head -n 1)
family=$(sed -n 's/^cpu family\s*: //p' /proc/cpuinfo | head -n 1)
number=$(sed -n 's/^model\s*: //p' /proc/cpuinfo | head -n 1)
if grep -q -w avx512f /proc/cpuinfo; then avx512=yes; else avx512=no; fi
{
  echo "machine: $model, family $family, model $number, AVX-512 $avx512, $(nproc) cores"
  echo "flow threads of the build: $threads"
} > "$out"

# netlist
if [ ! -f "$flow_dir/1_synth.v" ]; then
  echo "stage_digests: $flow_dir/1_synth.v missing" >&2
  exit 1
fi
echo "1_synth.v $(sha256sum "$flow_dir/1_synth.v" | cut -c1-64)" >> "$out"

# stage databases in flow order; the second ECO pass runs only when needed
for stage in 2_floorplan 2_1_scan_swap 2_2_bin_loops 3_pdn 4_1_global_place 4_1_1_clone_gates 4_2_scan_stitch \
             4_place 5_cts 5_1_global_route 5_2_route 5_3_eco 5_4_eco 6_final; do
  odb=$flow_dir/$stage.odb
  if [ ! -f "$odb" ]; then
    echo "$stage.def not built" >> "$out"
    continue
  fi
  printf 'read_db %s\nwrite_def %s\n' "$odb" "$scratch/$stage.def" > "$scratch/write.tcl"
  if ! openroad -no_init -no_splash -threads "$threads" -exit "$scratch/write.tcl" > "$scratch/write.log" 2>&1 \
     || [ ! -s "$scratch/$stage.def" ]; then
    tail -n 5 "$scratch/write.log" >&2
    echo "stage_digests: no DEF from $odb" >&2
    exit 1
  fi
  echo "$stage.def $(sha256sum "$scratch/$stage.def" | cut -c1-64)" >> "$out"
  rm -f "$scratch/$stage.def"
done
cat "$out"
