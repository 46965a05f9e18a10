#!/bin/sh
# usage: [BUILD=dir] [RTL_DIR=dir] tests/unit/fft512/prove_chained.sh, from the repository root
set -e

BUILD=${BUILD:-build/fft/chained}
RTL=${RTL_DIR:-rtl}
HERE=tests/unit/fft512

command -v sby > /dev/null || { echo "chained proof: sby not found"; exit 1; }

mkdir -p $BUILD
python3 $HERE/chained_mutant.py $RTL/fft512.sv $BUILD/fft512_mutant.sv
cp $RTL/fft512.sv $RTL/fft_butterfly.sv $RTL/fft_rotate.sv $RTL/fft_rotate_8.sv $RTL/sram_2p_256x32.sv \
  $RTL/twiddle_rom.sv $HERE/chained_miter.sv $BUILD/

# The delay lines and the twiddle table are read as empty modules, and the datapath that they feed
# is removed after flattening, since chained reaches no output but out_first. The miter's
# invariants relate the two copies' since_first and chained, so induction closes in a few steps.
cat > $BUILD/chained.sby <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_verilog -sv -lib sram_2p_256x32.sv twiddle_rom.sv
read_slang fft_butterfly.sv fft_rotate.sv fft_rotate_8.sv fft512.sv fft512_mutant.sv chained_miter.sv --top fft_miter
prep -flatten -top fft_miter
opt_clean

[files]
fft512.sv
fft512_mutant.sv
fft_butterfly.sv
fft_rotate.sv
fft_rotate_8.sv
sram_2p_256x32.sv
twiddle_rom.sv
chained_miter.sv
SBY

cd $BUILD
sby -f chained.sby
