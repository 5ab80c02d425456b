#!/usr/bin/env bash
# Block throughput run: cases, Verilator bench with the probe, every case, figures

set -euo pipefail
cd "$(dirname "$0")/../.."

here=runs/block_throughput
out=build/block_throughput
rm -rf "$out/cases" "$out/runs"
mkdir -p "$out/runs"

# cases
python3 "$here/make_cases.py" "$out/cases" > "$out/cases.log"

# bench
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
echo "== verilator $(verilator --version)"
if ! verilator --binary --timing --timescale 1ns/1ps -O2 -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module rop_top_tb --Mdir "$out/obj" -o bench \
    -Itb/models -Itb -Irtl \
    $sources "$here/probe.sv" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "RUN FAIL: bench build, see $out/build.log"
  exit 1
fi

# every case, four at a time
echo "== $(ls "$out/cases" | wc -l) cases"
ls "$out/cases" | sed 's/^top_//' | xargs -P 4 -I{} sh -c \
  "$out/obj/bench +verilator+seed+1 +test=largest +cases=$out/cases +case=top_{} \
     +events=$out/runs/{}.events > $out/runs/{}.log 2>&1" || true

failed=0
for name in $(ls "$out/cases" | sed 's/^top_//'); do
  if ! grep -q '^BENCH PASS' "$out/runs/$name.log"; then
    echo "no BENCH PASS in $out/runs/$name.log"
    failed=1
  fi
done
if [ "$failed" = 1 ]; then
  echo "RUN FAIL"
  exit 1
fi

# figures
python3 "$here/analyse.py" "$out/runs"
