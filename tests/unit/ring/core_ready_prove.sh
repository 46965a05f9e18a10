#!/bin/sh
# usage: [BUILD=dir] [RTL_DIR=dir] tests/unit/ring/core_ready_prove.sh, from the repository root
set -e

BUILD=${BUILD:-build/ring/core_ready}
RTL=${RTL_DIR:-rtl}
HERE=tests/unit/ring

command -v sby > /dev/null || { echo "core-ready proof: sby not found"; exit 1; }

mkdir -p $BUILD
python3 $HERE/core_ready_mutant.py $RTL/ring_node.sv $BUILD/ring_node_mutant.sv
cp $RTL/ring_node.sv $RTL/sync_bit.sv $HERE/core_ready_miter.sv $BUILD/

# ring_clk and rst_n are free inputs sampled in every step, so a reset can start and end
# between two ring edges
cat > $BUILD/core_ready.sby <<SBY
[options]
mode prove
multiclock on
depth 4

[engines]
smtbmc yices

[script]
read_slang sync_bit.sv ring_node.sv ring_node_mutant.sv core_ready_miter.sv --top ring_miter
prep -top ring_miter

[files]
sync_bit.sv
ring_node.sv
ring_node_mutant.sv
core_ready_miter.sv
SBY

cd $BUILD
sby -f core_ready.sby
