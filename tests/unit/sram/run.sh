#!/usr/bin/env bash
# usage: [RTL_DIR=dir] [BUILD_DIR=dir] tests/unit/sram/run.sh
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/sram/unit}"
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  --top-module sram_tb --Mdir "$build/obj" -j "${THREADS:-3}" \
  "$root/tests/unit/sram/sram_tb.sv" \
  "$rtl/sram_1p_256x64.sv" "$rtl/sram_1p_256x48.sv" "$rtl/sram_1p_256x32.sv" "$rtl/sram_2p_256x32.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "sram unit test: build failed"
  exit 1
}

"$build/obj/Vsram_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} | tee "$build/run.log"
grep -q "^PASS sram_tb" "$build/run.log"
