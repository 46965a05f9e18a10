#!/usr/bin/env bash
# unit tests of the TDM receiver, the sample path into the spectrum store, and the sequencer
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
here="$root/tests/unit/front"
build="${BUILD_DIR:-$root/build/front/unit}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j 4)
failed=0

run() {
  local top="$1"
  shift
  echo "== $top"
  verilator "${flags[@]}" --top-module "$top" --Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1 || {
    echo "build failed, see $build/$top.build.log"
    failed=1
    return
  }
  "$build/$top/V$top" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} | tee "$build/$top.log"
  grep -q "^PASS $top" "$build/$top.log" || failed=1
}

run tdm_receiver_tb "$here/tdm_receiver_tb.sv" "$rtl/tdm_receiver.sv"

run front_tb "$here/front_tb.sv" "$rtl/sample_writer.sv" "$rtl/frame_buffer.sv" "$rtl/snapshot.sv" \
  "$rtl/sync_bit.sv" "$rtl/sram_1p_256x48.sv" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

run sequencer_tb "$here/sequencer_tb.sv" "$rtl/sequencer.sv"

exit "$failed"
