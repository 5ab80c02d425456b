#!/usr/bin/env bash
# A1 benches on copies of the project with the eco/ patches applied

set -u
cd "$(dirname "$0")/.."

out=${A1_OUT:-build/a1}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failures=()

# Each step prints one result line, and a failed step is listed at the end.
step() {
  local name=$1
  shift
  local log=$out/$name.log
  mkdir -p "$(dirname "$log")"
  if "$@" >"$log" 2>&1; then
    echo "ok   $name"
  else
    echo "FAIL $name, see $log"
    tail -n 15 "$log" | sed 's/^/     | /'
    failures+=("$name")
    return 1
  fi
}

# A0's tracked files, without its cases and run records, then the RTL patches
# and the verification patches of each change in order.
copy_tree() {
  local tree=$1
  shift
  rm -rf "$tree"
  mkdir -p "$tree"
  git ls-files -- . ':!runs' ':!tests/cases' | tar -cf - -T - | tar -xf - -C "$tree"
  for part in rtl tb; do
    for change in "$@"; do
      patch -p1 -d "$tree" --forward --no-backup-if-mismatch < "eco/$change.$part.patch" || return 1
    done
  done
}

# The specification patches only document the change, so one that no longer
# applies fails its own step and leaves the copy's documents as in A0.
patch_spec() {
  local tree=$1
  shift
  for change in "$@"; do
    patch -p1 -d "$tree" --dry-run --forward < "eco/$change.spec.patch" || return 1
    patch -p1 -d "$tree" --forward --no-backup-if-mismatch < "eco/$change.spec.patch" || return 1
  done
}

# variant name, then its changes
for variant in "change1:change1" "change1_change2:change1 change2"; do
  name=${variant%%:*}
  read -r -a changes <<<"${variant#*:}"
  tree=$out/$name/tree
  echo "== A1 $name"
  step "$name/copy" copy_tree "$tree" "${changes[@]}" || continue
  step "$name/spec" patch_spec "$tree" "${changes[@]}"
  step "$name/model" bash -c "cd '$tree' && python3 tests/test_model.py"
  step "$name/cases" bash -c "cd '$tree' && python3 tests/gen_cases.py"

  # Change 2 is in the top only, so the slice bench runs on the first variant.
  levels=(rop_top)
  [[ $name == change1 ]] && levels=(rop_slice rop_top)
  for level in "${levels[@]}"; do
    step "$name/$level" bash -c "cd '$tree' && signoff run signoff/$level.toml --only design,bench --out '$out/$name/signoff/$level'"
    grep -E "^(PASS|FAIL) |^figures:" "$out/$name/$level.log" | sed 's/^/     /'
  done
done

if ((${#failures[@]})); then
  echo "A1 benches failed: ${failures[*]}"
  exit 1
fi
echo "A1 benches passed"
