#!/bin/sh
# usage: [SEED=n] tests/unit/fft512/run.sh [rtl folder], from the repository root
set -e

RTL=${1:-rtl}
SEED=${SEED:-1}
BUILD=${BUILD_DIR:-build/fft/unit}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p $BUILD
python3 tests/unit/fft512/vectors.py --seed $SEED $BUILD/vectors

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module fft512_tb --Mdir $BUILD/obj -j 4 -o fft512_tb \
  tests/unit/fft512/fft512_tb.sv \
  $RTL/fft512.sv $RTL/fft_butterfly.sv $RTL/fft_rotate.sv $RTL/fft_rotate_8.sv $RTL/twiddle_rom.sv $RTL/sram_2p_256x32.sv \
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  > $BUILD/verilator.log

$BUILD/obj/fft512_tb +vectors=$BUILD/vectors +verilator+rand+reset+2 +verilator+seed+$SEED | tee $BUILD/run.log
grep -q "FFT512 PASS" $BUILD/run.log

# the chained mutant changes no output, which a proof shows
BUILD=$BUILD/chained RTL_DIR=$RTL sh tests/unit/fft512/prove_chained.sh > $BUILD/prove_chained.log 2>&1 || {
  tail -5 $BUILD/prove_chained.log
  echo "chained proof failed"
  exit 1
}
echo "chained proof: pass"
