#!/bin/sh
# usage: tests/unit/transform/run.sh [rtl folder], from the repository root
set -e

RTL=${1:-rtl}
BUILD=build/lane/unit
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p $BUILD
python3 tests/unit/transform/make_case.py random 7 $BUILD/random
python3 tests/unit/transform/make_case.py delayed 1 $BUILD/delayed
python3 tests/unit/transform/make_case.py extremes 3 $BUILD/extremes

# normalizer over its whole input range
python3 tests/unit/transform/normalizer_vectors.py $BUILD/normalizer
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module normalizer_tb --Mdir $BUILD/obj_normalizer \
  -j 4 -o normalizer_tb tests/unit/transform/normalizer_tb.sv $RTL/unit_normalizer.sv > $BUILD/verilator_normalizer.log
$BUILD/obj_normalizer/normalizer_tb +vectors=$BUILD/normalizer | tee $BUILD/run_normalizer.log
grep -q "NORMALIZER PASS" $BUILD/run_normalizer.log

# whole transform, two lanes and one
for LANES in 2 1; do
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module transform_tb -GLANES=$LANES --Mdir $BUILD/obj$LANES -j 4 -o transform_tb \
    tests/unit/transform/transform_tb.sv \
    $RTL/transform.sv $RTL/transform_control.sv $RTL/spectrum_store.sv $RTL/lane.sv \
    $RTL/unit_normalizer.sv $RTL/gcc_write_queue.sv $RTL/hann_rom.sv \
    $RTL/fft*.sv $RTL/twiddle_rom.sv $RTL/sram_1p_256x64.sv $RTL/sram_2p_256x32.sv \
    $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > $BUILD/verilator$LANES.log

  $BUILD/obj$LANES/transform_tb +case0=$BUILD/random +case1=$BUILD/delayed +case2=$BUILD/extremes \
    +abort1=1500 +abort2=6000 +verilator+rand+reset+2 \
    | tee $BUILD/run$LANES.log
  grep -q "TRANSFORM PASS" $BUILD/run$LANES.log
done
