#!/usr/bin/env bash
# Landing checks, run by make ci

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out/summary"
passed=0
failed=0
failures=()

# Run one named step, keep its log, and count it.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# The generator, run in a scratch tree, must write the committed cases byte
# for byte.
cases_reproduce() {
  local tree=$out/cases_tree
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r model tests "$tree"
  rm -rf "$tree/tests/cases"
  (cd "$tree" && python3 tests/gen_cases.py) && diff -r tests/cases "$tree/tests/cases"
}

# model and cases
step model python3 tests/test_model.py
step cases cases_reproduce

# testbenches, mutants and coverage
step slice_bench signoff run signoff/rop_slice.toml --only lock,design,bench,mutants,coverage --out $out/rop_slice
step top_bench signoff run signoff/rop_top.toml --only lock,design,bench,mutants,coverage --out $out/rop_top

# the slice's A1: RTL, model and cases with the Change 1 patches, then its bench
step slice_a1_sources make --no-print-directory build/rop_slice_a1/rtl/.patched
step slice_a1_bench signoff run signoff/rop_slice_a1.toml --only lock,design,bench,mutants,coverage \
  --out $out/rop_slice_a1

# slice flow through global placement, with its constraint, macro, supply
# and floorplan checks, then early sign-off on the placed database
step slice_flow make --no-print-directory ci-slice
step slice_early signoff run signoff/rop_slice.toml --early build/rop_slice/3_1_global.odb --out $out/rop_slice_early

# top constraints on its synthesized netlist
step top_synth make --no-print-directory build/rop_top/1_synth.v
step top_early signoff run signoff/rop_top.toml --early build/rop_top/1_synth.v --out $out/rop_top_early

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed" | tee "$out/summary"
((failed == 0))
