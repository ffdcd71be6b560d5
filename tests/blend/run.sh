#!/bin/bash
# Blend unit test at each BLEND_SLICES given, 1 2 3 by default
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/blend}
vectors=${VECTORS:-tests/cases/blend/vectors.txt}
slices=${*:-1 2 3}

cd "$root"
if [ -z "${VECTORS:-}" ]; then
  python3 model/blend.py --seed 1 --random 6000 -o "$vectors"
fi

sources=(
  rtl/rop_blend_pkg.sv
  rtl/rop_clock_gate.sv
  rtl/rop_blend_alpha_table.sv
  rtl/rop_blend_recip.sv
  rtl/rop_blend_soft_table.sv
  rtl/rop_blend_queue.sv
  rtl/rop_blend_front.sv
  rtl/rop_blend_slice.sv
  rtl/rop_blend_nonsep.sv
  rtl/rop_blend_recombine.sv
  rtl/rop_blend.sv
  tests/blend/icg_model.sv
  tests/blend/tb_blend.sv
)

for count in $slices; do
  work="$build/slices$count"
  mkdir -p "$work"
  sed "s/parameter int BLEND_SLICES = [0-9]*;/parameter int BLEND_SLICES = $count;/" rtl/rop_pkg.sv > "$work/rop_pkg.sv"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_blend --Mdir "$work/obj" -o tb_blend \
    "$work/rop_pkg.sv" "${sources[@]}" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
  echo "BLEND_SLICES=$count"
  "$work/obj/tb_blend" +vectors="$vectors" +seed=$count | tee "$work/run.log"
  grep -q " 0 failed" "$work/run.log"
done
