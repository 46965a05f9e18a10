#!/usr/bin/env bash
# usage: [RTL_DIR=dir] [BUILD_DIR=dir] tests/unit/clocking/run.sh
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
here="$root/tests/unit/clocking"
build="${BUILD_DIR:-$root/build/clocking/unit}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
mkdir -p "$build"

# the design's own file list, without the pad ring
mapfile -t sources < <(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    base = os.path.basename(name)
    if base not in ("arnprior.sv", "pad_in.sv", "pad_out.sv"):
        print(os.path.join(sys.argv[2], base))' "$root/designs/arnprior.json" "$rtl")

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

verilator --binary --timing -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module clocking_tb --Mdir "$build/obj" -j "${THREADS:-3}" --build-jobs "${THREADS:-3}" \
  "${sources[@]}" "${models[@]}" "$here/clocking_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "clocking unit test: build failed"
  exit 1
}

"$build/obj/Vclocking_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} | tee "$build/run.log"
grep -q "^PASS clocking_tb" "$build/run.log"
