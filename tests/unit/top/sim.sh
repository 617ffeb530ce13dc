#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
name=$1
top=$2
shift 2
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${UNIT_TOP_OUT:-$root/build/unit_top}/$name
mkdir -p "$out"
rm -f "$out/$name"
cd "$root"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Irtl +define+FUNCTIONAL \
  --x-initial unique --x-assign unique \
  "$@" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/unit/top/kit_cells.sv \
  --top-module "$top" --Mdir "$out/obj" -o "$name" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
cp "$out/obj/$name" "$out/$name"
