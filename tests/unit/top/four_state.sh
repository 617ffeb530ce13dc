#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_TOP_OUT:-$root/build/unit_top}/four_state
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out/four_state" "$out/top.v"
cd "$root"
command -v yosys > /dev/null || { echo "yosys not found"; exit 1; }
command -v iverilog > /dev/null || { echo "iverilog not found"; exit 1; }

# icarus cannot read the package, so the top goes through yosys first
rtl=""
for unit in bafoussam_pkg axi_front bafoussam_sched clock_gate clock_switch clock_test_mux domain_reset \
    fifo_read_control fifo_write_control line_mapper rate_sequencer request_fifo reset_sync ring_node \
    register_slice ring_registers secded_encode sram_2p_256x16 sram_2p_256x32 status_crossing switch_copy sync_bank \
    sync_2ff tmr_copy tmr_register tmr_vote; do
  rtl="$rtl rtl/$unit.sv"
done
yosys -q -l "$out/convert.log" -p "
  read_verilog -lib -DFUNCTIONAL $lib/RM_IHPSG13_2P_256x32_c2_bm_bist.v $lib/RM_IHPSG13_2P_256x16_c2_bm_bist.v
  read_slang $rtl tests/unit/top/kit_cells.sv tests/unit/top/four_state_channel.v --top bafoussam_sched
  hierarchy -top bafoussam_sched
  proc
  opt_clean
  write_verilog -noattr $out/top.v
" > /dev/null || { tail -20 "$out/convert.log"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -o "$out/four_state" -s four_state_tb \
  "$out/top.v" tests/unit/top/four_state_tb.v \
  "$lib/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$lib/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$lib/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
