#!/usr/bin/env bash
# Builds the chip testbench once and runs every run of it, as sign-off does.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"

design=${BENCH_DESIGN:-designs/arnprior.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

if [ -n "${RTL_FILES:-}" ]; then
  rtl=$RTL_FILES
elif [ -f "$design" ]; then
  rtl=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
else
  rtl=$(ls rtl/*.sv)
fi
bench=tb/arnprior_tb.sv
if [ -f "$design" ]; then
  bench=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ] && [ -f "$design" ]; then
  mapfile -t runs < <(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
for entry in bench.get("plusargs") or []:
    print(entry)' "$design")
fi
# defines of the design and of its bench, as sign-off passes them
defines=""
if [ -f "$design" ]; then
  defines=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
names = (design.get("defines") or []) + ((design.get("bench") or {}).get("defines") or [])
print(" ".join("-D" + name for name in dict.fromkeys(names)))' "$design")
fi
if [ -f "$design" ]; then
  period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=sustained" "+test=workload" "+test=reset" "+test=soft_reset" "+test=limits"
        "+test=errors" "+test=report_race" "+test=tracking")
fi
period=${period:-6.5104}

# kit models, replaced by any of the same name in tb/models
models=()
for file in \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
  own=tb/models/$(basename "$file")
  if [ -f "$own" ]; then
    models+=("$own")
  else
    models+=("$file")
  fi
done

binary=$build/obj/Varnprior_tb
stale=1
# shellcheck disable=SC2086
if [ -x "$binary" ] && [ -z "$(find $rtl "${models[@]}" $bench tests/bench/run.sh -newer "$binary")" ] && [ "$(cat "$build/obj/defines" 2>/dev/null)" = "$defines" ]; then
  stale=0
fi
start=$(date +%s)
# shellcheck disable=SC2086
if [ $stale -eq 1 ] && ! verilator --binary --timing -O3 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD -Wno-ASSIGNIN $defines --top-module arnprior_tb -Mdir "$build/obj" -j 4 --build-jobs 4 \
    --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O2" $rtl "${models[@]}" $bench > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
if [ $stale -eq 1 ]; then
  echo "$defines" > "$build/obj/defines"
  echo "built in $build/obj in $(( $(date +%s) - start )) s"
fi

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$build/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$binary" $plusargs +period_ns="$period" +verilator+error+limit+1000 \
    +verilator+quiet > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-24s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -m 5 -E '%Error|watchdog' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
