#!/bin/bash
# Co-simulation of the distributor with head queues against the one with skid
# stages that it replaced (commit 8b5bd8b), in Icarus. Fails on any mismatch.
#   scripts/cosim/run.sh [CYCLES] [HEAD_FIFO_FILE]
# The second argument swaps in another head queue, to see the check fail.
set -euo pipefail
cd "$(dirname "$0")/../.."
cycles=${1:-200000}
fifo=${2:-rtl/rop_head_fifo.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show 8b5bd8b:rtl/rop_distributor.sv | sed 's/module rop_distributor/module dist_old/' > "$work/old.sv"
sed 's/module rop_distributor/module dist_new/' rtl/rop_distributor.sv > "$work/new.sv"
iverilog -g2012 -o "$work/cosim.vvp" scripts/cosim/distributor_cosim.sv "$work/old.sv" "$work/new.sv" \
  rtl/rop_skid.sv "$fifo" rtl/rop_rr_arbiter.sv
vvp -n "$work/cosim.vvp" +cycles="$cycles" | tee "$work/out.txt"
grep -q "^ok cosim" "$work/out.txt"
