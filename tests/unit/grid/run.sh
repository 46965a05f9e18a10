#!/bin/sh
# usage: [RTL_DIR=dir] [TALKERS=n] [BUILD_DIR=dir] tests/unit/grid/run.sh [rtl folder [talkers [build folder]]], from the repository root
set -e

RTL=${1:-${RTL_DIR:-rtl}}
TALKERS=${2:-${TALKERS:-1}}
BUILD=${3:-${BUILD_DIR:-build/grid/unit/grid}}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p $BUILD
python3 tests/unit/grid/cases.py generate $BUILD $TALKERS

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module grid_tb -GTALKERS=$TALKERS --Mdir $BUILD/obj -j 4 -o grid_tb \
  tests/unit/grid/grid_tb.sv \
  $RTL/grid.sv $RTL/gcc_store.sv $RTL/delay_table.sv $RTL/grid_engine.sv $RTL/grid_half.sv \
  $RTL/sram_1p_256x32.sv $RTL/sram_1p_256x64.sv \
  $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $BUILD/verilator.log

status=0
while read folder lines events passes abort separation; do
  name=$(basename $folder)
  $BUILD/obj/grid_tb +case=$folder +gcc_lines=$lines +events=$events +passes=$passes +abort=$abort \
    +separation=$separation +verilator+rand+reset+2 +verilator+seed+$(echo $name | cksum | cut -c1-6) > $folder/run.log
  if python3 tests/unit/grid/cases.py check $folder $folder/run.log > $folder/check.log; then
    echo "$name: pass"
  else
    echo "$name: FAIL"
    status=1
  fi
  sed 's/^/  /' $folder/check.log
done < $BUILD/cases.txt

if [ $status -eq 0 ]; then
  echo "GRID PASS"
else
  echo "GRID FAIL"
fi
exit $status
