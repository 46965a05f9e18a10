#!/usr/bin/env bash
# usage: [RTL_DIR=dir] [BUILD_DIR=dir] tests/unit/lane/run.sh
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/lane/reset}"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  --top-module lane_reset_tb --Mdir "$build/obj" -j "${THREADS:-3}" \
  "$root/tests/unit/lane/lane_reset_tb.sv" \
  "$rtl/lane.sv" "$rtl/unit_normalizer.sv" "$rtl/gcc_write_queue.sv" "$rtl/hann_rom.sv" "$rtl/fft512.sv" \
  "$rtl/fft_butterfly.sv" "$rtl/fft_rotate.sv" "$rtl/fft_rotate_8.sv" "$rtl/twiddle_rom.sv" "$rtl/sram_2p_256x32.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "lane unit test: build failed"
  exit 1
}

"$build/obj/Vlane_reset_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} | tee "$build/run.log"
grep -q "^PASS lane_reset_tb" "$build/run.log"
