#!/bin/sh
# usage: tests/unit/tracker/run.sh [rtl folder], from the repository root
set -e

RTL=${1:-rtl}
BUILD=build/grid/unit/tracker
COUNT=4000

mkdir -p $BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module tracker_tb --Mdir $BUILD/obj -j 4 -o tracker_tb \
  tests/unit/tracker/tracker_tb.sv $RTL/tracker.sv \
  > $BUILD/verilator.log

status=0
for seed in 1 2 3 4 5; do
  python3 tests/unit/tracker/hops.py generate $BUILD/hops_$seed.hex $COUNT $seed
  $BUILD/obj/tracker_tb +hops=$BUILD/hops_$seed.hex +count=$COUNT +verilator+rand+reset+2 > $BUILD/run_$seed.log
  if python3 tests/unit/tracker/hops.py check $BUILD/hops_$seed.hex $BUILD/run_$seed.log > $BUILD/check_$seed.log; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    status=1
  fi
  sed 's/^/  /' $BUILD/check_$seed.log
done

if [ $status -eq 0 ]; then
  echo "TRACKER PASS"
else
  echo "TRACKER FAIL"
fi
exit $status
