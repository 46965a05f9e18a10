#!/bin/sh
# usage: [BUILD=dir] tests/unit/fft512/prove_chained.sh, from the repository root
set -e

BUILD=${BUILD:-build/fft/chained}
HERE=tests/unit/fft512

mkdir -p $BUILD
python3 $HERE/chained_mutant.py rtl/fft512.sv $BUILD/fft512_mutant.sv
cp rtl/fft512.sv rtl/fft_butterfly.sv rtl/fft_rotate.sv rtl/fft_rotate_8.sv $HERE/chained_miter.sv $BUILD/

# The datapath units are black boxes, because chained reaches no output but out_first. A path of 540
# cycles is longer than any run of since_first without an in_first or a reset, which both copies share.
cat > $BUILD/chained.sby <<SBY
[options]
mode prove
depth 540

[engines]
smtbmc yices

[script]
read_verilog -formal -sv fft_butterfly.sv fft_rotate.sv fft_rotate_8.sv
blackbox fft_butterfly fft_rotate fft_rotate_8
read_verilog -formal -sv fft512.sv fft512_mutant.sv chained_miter.sv
prep -top fft_miter

[files]
fft512.sv
fft512_mutant.sv
fft_butterfly.sv
fft_rotate.sv
fft_rotate_8.sv
chained_miter.sv
SBY

cd $BUILD
sby -f chained.sby
