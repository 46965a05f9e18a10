#!/bin/sh
# usage: [RTL_DIR=dir] [BUILD_DIR=dir] tests/unit/tracker/run.sh [rtl folder [build folder]], from the repository root
set -e

RTL=${1:-${RTL_DIR:-rtl}}
BUILD=${2:-${BUILD_DIR:-build/grid/unit/tracker}}
COUNT=4000

mkdir -p $BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module tracker_tb --Mdir $BUILD/obj -j 4 -o tracker_tb \
  tests/unit/tracker/tracker_tb.sv $RTL/tracker.sv \
  > $BUILD/verilator.log
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module pair_tb --Mdir $BUILD/pair_obj -j 4 -o pair_tb \
  tests/unit/tracker/pair_tb.sv $RTL/track_assign.sv $RTL/tracker.sv \
  > $BUILD/pair_verilator.log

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

# pair bench on one hop file: name, hop count, label
run_pairs() {
  $BUILD/pair_obj/pair_tb +hops=$BUILD/pairs_$1.hex +count=$2 +verilator+rand+reset+2 > $BUILD/pair_run_$1.log
  if python3 tests/unit/tracker/pairs.py check $BUILD/pairs_$1.hex $BUILD/pair_run_$1.log > $BUILD/pair_check_$1.log; then
    echo "pair $3: pass"
  else
    echo "pair $3: FAIL"
    status=1
  fi
  sed 's/^/  /' $BUILD/pair_check_$1.log
}

# two tracks behind the assignment
for seed in 1 2 3 4 5; do
  python3 tests/unit/tracker/pairs.py generate $BUILD/pairs_$seed.hex $COUNT $seed
  run_pairs $seed $COUNT "seed $seed"
done

# one valid candidate, azimuth distances across bit 5
python3 tests/unit/tracker/pairs.py directed $BUILD/pairs_directed.hex
run_pairs directed $(wc -l < $BUILD/pairs_directed.hex) directed

if [ $status -eq 0 ]; then
  echo "TRACKER PASS"
else
  echo "TRACKER FAIL"
fi
exit $status
