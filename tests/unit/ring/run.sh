#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# a changed copy of the rtl can stand in for rtl/
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/ring}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -DFUNCTIONAL -Wno-SPECIFYIGN \
  -j 4 -Mdir "$build/obj_dir" --top-module ring_tb \
  "$root/tests/unit/ring/ring_tb.sv" \
  "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/ring_node.sv" "$rtl/register_file.sv" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "ring unit test: build failed"
  exit 1
fi

status=0
for permille in 1000 370 66; do
  log="$build/run_$permille.log"
  "$build/obj_dir/Vring_tb" +ring_permille=$permille > "$log" 2>&1
  result=$?
  if [ $result -eq 0 ] && grep -q "RING TEST PASS" "$log"; then
    echo "ring clock at $permille/1000 of core: pass"
  else
    grep "ERROR" "$log" | head -10
    echo "ring clock at $permille/1000 of core: FAIL (see $log)"
    status=1
  fi
done

# the core-ready mutant changes no output, which a proof shows
if (cd "$root" && RTL_DIR="$rtl" BUILD="$build/core_ready" sh tests/unit/ring/core_ready_prove.sh) > "$build/core_ready.log" 2>&1; then
  echo "core-ready proof: pass"
else
  tail -5 "$build/core_ready.log"
  echo "core-ready proof: FAIL (see $build/core_ready.log)"
  status=1
fi
exit $status
